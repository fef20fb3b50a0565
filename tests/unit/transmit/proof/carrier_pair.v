module carrier_pair (
    input wire        clk_smp,
    input wire        rst_smp_n,
    input wire        clk_adc,
    input wire        rst_adc_n,
    input wire        scan_en,
    input wire [15:0] read_fm,
    input wire [15:0] read_ofdm_i,
    input wire [15:0] read_ofdm_q,
    input wire        fm_muted,
    input wire        ofdm_muted,
    input wire [15:0] deviation,
    input wire [15:0] injection,
    input wire [15:0] fm_level,
    input wire        tx_enable
);

    wire [6:0]  frame_cycle;
    wire        frame_start;
    wire        frame_run;
    wire [31:0] cycle_count;
    wire        rx_phase;

    exc_frame u_frame (
        .clk_smp     (clk_smp),
        .rst_smp_n   (rst_smp_n),
        .clk_adc     (clk_adc),
        .rst_adc_n   (rst_adc_n),
        .frame_cycle (frame_cycle),
        .frame_start (frame_start),
        .frame_run   (frame_run),
        .cycle_count (cycle_count),
        .rx_phase    (rx_phase)
    );

    wire [15:0] dac_i;
    wire [15:0] dac_q;
    wire        dac_strobe;

    exc_mod u_mod (
        .clk_smp     (clk_smp),
        .rst_smp_n   (rst_smp_n),
        .scan_en     (scan_en),
        .frame_cycle (frame_cycle),
        .frame_start (frame_start),
        .read_fm     (read_fm),
        .read_ofdm_i (read_ofdm_i),
        .read_ofdm_q (read_ofdm_q),
        .fm_muted    (fm_muted),
        .ofdm_muted  (ofdm_muted),
        .deviation   (deviation),
        .injection   (injection),
        .fm_level    (fm_level),
        .tx_enable   (tx_enable),
        .dac_i       (dac_i),
        .dac_q       (dac_q),
        .dac_strobe  (dac_strobe)
    );

    // nets of u_mod and of both CORDICs, tied to these wires by the proof script
    wire        cordic_start;
    wire [31:0] phase;
    wire        insert;
    wire [17:0] cosine;
    wire [17:0] sine;
    wire [3:0]  stage;
    wire        active;
    wire [18:0] angle;
    wire [3:0]  mutant_stage;
    wire        mutant_active;
    wire [18:0] mutant_angle;
    wire [17:0] mutant_cosine;
    wire [17:0] mutant_sine;

    // the mutant beside the real CORDIC, on the same inputs
    exc_cordic_mutant u_mutant (
        .clk    (clk_smp),
        .rst_n  (rst_smp_n),
        .start  (cordic_start),
        .phase  (phase[31:12]),
        .level  (fm_level),
        .cosine (mutant_cosine),
        .sine   (mutant_sine)
    );

    wire same_rotation = mutant_cosine == cosine && mutant_sine == sine && mutant_angle == angle
                         && mutant_stage == stage;

    // frame schedule, the rotation in frame cycles 55 to 70, and the carrier taken in frame cycle 71
    always @(*) begin
        assert (frame_run || frame_cycle == 7'd0);
        assert (frame_cycle <= 7'd111);
        assert (cordic_start == (frame_cycle == 7'd54));
        assert (insert == (frame_cycle == 7'd71));
        assert (active == (frame_cycle >= 7'd55 && frame_cycle <= 7'd70));
        if (active)
            assert (stage == frame_cycle[3:0] - 4'd7 && mutant_active && same_rotation);
        if (insert)
            assert (mutant_cosine == cosine && mutant_sine == sine);
    end

endmodule
