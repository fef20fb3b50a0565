module exc_rx_front (
    input  wire        clk_adc,
    input  wire        rst_adc_n,
    input  wire        clk_smp,
    input  wire        rst_smp_n,
    input  wire        scan_en,
    input  wire [13:0] adc_data,
    input  wire        rx_phase,
    input  wire [6:0]  frame_cycle,
    input  wire        frame_run,
    output reg  [15:0] rx_i,
    output reg  [15:0] rx_q,
    output reg         rx_valid
);

    localparam [4:0] LAST_COUNT = 5'd27;
    localparam [4:0] LOAD_COUNT = 5'd4;
    localparam [2:0] SETTLED = 3'd5;

    // ADC port and rx_phase capture
    reg [13:0] adc_sample;
    reg        phase_load;

    always @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            adc_sample <= 14'd0;
            phase_load <= 1'b0;
        end else begin
            adc_sample <= adc_data;
            phase_load <= rx_phase;
        end
    end

    // frame_run in clk_adc
    // frame_run falls asynchronously with rst_smp_n, so the same reset clears this
    // flag at once. It rises over the timed clk_smp to clk_adc path, and frame_run
    // is still low for three clk_smp cycles after the reset's release.
    reg frames_running;

    always @(posedge clk_adc or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            frames_running <= 1'b0;
        end else begin
            frames_running <= frame_run;
        end
    end

    // slot counter, also the mix phase in its two low bits
    reg [4:0] count;
    reg [2:0] settle;

    wire decimate = count == LAST_COUNT;
    wire load = count == LOAD_COUNT;

    // A reload that moves the counter, a decimation without a reload, or any
    // cycle with the frames stopped starts the settling count again.
    wire restart = (phase_load ^ decimate) | ~frames_running;

    always @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            count <= 5'd0;
            settle <= 3'd0;
        end else begin
            count <= (phase_load | decimate) ? 5'd0 : count + 5'd1;
            if (restart) begin
                settle <= 3'd0;
            end else if (decimate && settle != SETTLED) begin
                settle <= settle + 3'd1;
            end
        end
    end

    // fs/4 mix: I takes +x, 0, -x, 0 and Q takes 0, -x, 0, +x
    wire [14:0] sample_wide = {adc_sample[13], adc_sample};
    wire [14:0] sample_negated = 15'd0 - sample_wide;

    reg [14:0] mixed_i;
    reg [14:0] mixed_q;

    always @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            mixed_i <= 15'd0;
            mixed_q <= 15'd0;
        end else begin
            case (count[1:0])
                2'd0: begin
                    mixed_i <= sample_wide;
                    mixed_q <= 15'd0;
                end
                2'd1: begin
                    mixed_i <= 15'd0;
                    mixed_q <= sample_negated;
                end
                2'd2: begin
                    mixed_i <= sample_negated;
                    mixed_q <= 15'd0;
                end
                default: begin
                    mixed_i <= 15'd0;
                    mixed_q <= sample_wide;
                end
            endcase
        end
    end

    // comb stages in the four cycles after a decimation, registered so that the
    // select of the shared subtractor comes straight from a flop
    reg [3:0] comb_step;

    always @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            comb_step <= 4'd0;
        end else begin
            comb_step <= {comb_step[2:0], decimate};
        end
    end

    // decimators
    wire [15:0] result_i;
    wire [15:0] result_q;

    exc_cic u_cic_i (
        .clk_adc   (clk_adc),
        .rst_adc_n (rst_adc_n),
        .scan_en   (scan_en),
        .sample    (mixed_i),
        .decimate  (decimate),
        .comb_step (comb_step),
        .result    (result_i)
    );

    exc_cic u_cic_q (
        .clk_adc   (clk_adc),
        .rst_adc_n (rst_adc_n),
        .scan_en   (scan_en),
        .sample    (mixed_q),
        .decimate  (decimate),
        .comb_step (comb_step),
        .result    (result_q)
    );

    // output register, read by clk_smp
    wire data_clk;
    reg  [15:0] data_i;
    reg  [15:0] data_q;
    reg         data_valid;

    exc_clock_gate u_gate_data (
        .clk       (clk_adc),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    // no reset, so that rst_adc_n never changes what clk_smp is reading
    always @(posedge data_clk) begin
        data_i <= result_i;
        data_q <= result_q;
    end

    always @(posedge clk_adc or negedge rst_adc_n) begin
        if (!rst_adc_n) begin
            data_valid <= 1'b0;
        end else if (!frames_running) begin
            data_valid <= 1'b0;
        end else if (load) begin
            data_valid <= settle == SETTLED;
        end
    end

    // transfer into clk_smp
    wire valid_sync;

    exc_sync #(.WIDTH(1)) u_valid_sync (
        .clk      (clk_smp),
        .rst_n    (rst_smp_n),
        .data_in  (data_valid),
        .data_out (valid_sync)
    );

    wire read = frame_run && (frame_cycle == 7'd0 || frame_cycle == 7'd56);
    wire sample_clk;

    exc_clock_gate u_gate_sample (
        .clk       (clk_smp),
        .enable    (read & valid_sync),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
    );

    always @(posedge sample_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            rx_i <= 16'd0;
            rx_q <= 16'd0;
        end else begin
            rx_i <= data_i;
            rx_q <= data_q;
        end
    end

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            rx_valid <= 1'b0;
        end else if (read) begin
            rx_valid <= valid_sync;
        end
    end

endmodule
