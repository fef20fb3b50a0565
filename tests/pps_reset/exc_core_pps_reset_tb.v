`timescale 1ns/1ps
module exc_core_pps_reset_tb;

    localparam [7:0] PPS_TIME = 8'h0E;

    reg         clk_smp = 1'b0;
    reg         clk_adc = 1'b0;
    reg         clk_stl = 1'b0;
    reg         clk_ring = 1'b0;
    reg         rst_smp_n = 1'b0;
    reg         rst_adc_n = 1'b0;
    reg         rst_stl_n = 1'b0;
    reg         rst_ring_n = 1'b0;
    reg  [63:0] stl_data = 64'd0;
    reg         stl_valid = 1'b0;
    wire        stl_ready;
    reg         pps_in = 1'b0;
    reg  [7:0]  ring_in_data = 8'd0;
    reg         ring_in_valid = 1'b0;
    wire [7:0]  ring_out_data;
    wire        ring_out_valid;
    reg  [13:0] adc_data = 14'd0;
    wire [15:0] dac_i;
    wire [15:0] dac_q;
    wire        dac_strobe;
    wire [15:0] scan_out;

    exc_core dut (
        .clk_smp        (clk_smp),
        .rst_smp_n      (rst_smp_n),
        .clk_adc        (clk_adc),
        .rst_adc_n      (rst_adc_n),
        .clk_stl        (clk_stl),
        .rst_stl_n      (rst_stl_n),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .stl_data       (stl_data),
        .stl_valid      (stl_valid),
        .stl_ready      (stl_ready),
        .pps_in         (pps_in),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .adc_data       (adc_data),
        .dac_i          (dac_i),
        .dac_q          (dac_q),
        .dac_strobe     (dac_strobe),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    integer checks = 0;
    integer errors = 0;

    task check(input condition, input [8 * 96 - 1:0] message);
        begin
            checks = checks + 1;
            if (condition !== 1'b1) begin
                errors = errors + 1;
                $display("FAIL at %0t: %0s", $time, message);
            end
        end
    endtask

    // clocks
    always #5.9985 clk_smp = ~clk_smp;
    always @(posedge clk_smp) clk_adc <= ~clk_adc;
    always #8.0 clk_stl = ~clk_stl;
    always #20.0 clk_ring = ~clk_ring;

    // traffic: an adc ramp and a studio word offered on every clk_stl edge
    always @(posedge clk_adc) adc_data <= adc_data + 14'd37;

    always @(posedge clk_stl) begin
        stl_valid <= rst_stl_n;
        if (stl_valid && stl_ready) stl_data <= stl_data + 64'h0001_0001_0001_0001;
    end

    // CYCLE_COUNT as the bench sees it: frame cycle 2 of the first frame is the first cycle with
    // dac_strobe high after rst_smp_n is released
    integer smp_edge = 0;
    integer frame0_edge = -1;

    always @(posedge clk_smp) smp_edge = smp_edge + 1;

    always @(negedge clk_smp) begin
        if (rst_smp_n !== 1'b1)
            frame0_edge = -1;
        else if (frame0_edge < 0 && dac_strobe === 1'b1)
            frame0_edge = smp_edge - 2;
    end

    // register ring: one frame for node 5 at a time, collected 16 cycles later
    reg [7:0]  out_header;
    reg [31:0] out_data;

    task ring_send(input [7:0] value);
        begin
            @(negedge clk_ring);
            ring_in_data = value;
            ring_in_valid = 1'b1;
        end
    endtask

    task ring_read(input [7:0] address);
        integer position;
        integer waited;
        begin
            ring_send({5'd5, 1'b0, 2'b00});
            ring_send(address);
            repeat (4) ring_send(8'h00);
            @(negedge clk_ring);
            ring_in_valid = 1'b0;
            ring_in_data = 8'd0;

            waited = 0;
            while (ring_out_valid !== 1'b1 && waited < 40) begin
                @(negedge clk_ring);
                waited = waited + 1;
            end
            check(ring_out_valid === 1'b1, "read frame returns from the ring");
            out_header = ring_out_data;
            for (position = 1; position < 6; position = position + 1) begin
                @(negedge clk_ring);
                check(ring_out_valid === 1'b1, "read frame returns as six consecutive bytes");
                if (position == 1)
                    check(ring_out_data === address, "address byte of a read passes unchanged");
                else
                    out_data = {out_data[23:0], ring_out_data};
            end
            @(negedge clk_ring);
        end
    endtask

    task expect_pps_time(input [31:0] expected, input [8 * 48 - 1:0] name);
        begin
            ring_read(PPS_TIME);
            check(out_header === 8'h2A, "PPS_TIME read acknowledged without error");
            if (out_data !== expected)
                $display("PPS_TIME %0s: read %h, expected %h", name, out_data, expected);
            check(out_data === expected, name);
        end
    endtask

    // a pulse raised after a falling clk_smp edge is first sampled by the next rising edge
    reg [31:0] stamp;

    task pps_pulse;
        begin
            @(negedge clk_smp);
            #2.1;
            pps_in = 1'b1;
            stamp = smp_edge + 1 + 3 - frame0_edge;
            #300.0;
            pps_in = 1'b0;
            #200.0;
        end
    endtask

    task wait_frames(input integer count);
        begin
            while (frame0_edge < 0) @(posedge clk_smp);
            repeat (112 * count) @(posedge clk_smp);
        end
    endtask

    // every acknowledged read from the first clk_ring cycle after the release returns 0
    integer tries;
    integer acknowledged;

    task reads_after_release;
        begin
            tries = 0;
            acknowledged = 0;
            while (acknowledged < 3 && tries < 12) begin
                ring_read(PPS_TIME);
                tries = tries + 1;
                check(out_header[7:2] === 6'b001010 && out_header[0] === 1'b0, "header of a read after the release");
                if (out_header[1] === 1'b1) begin
                    acknowledged = acknowledged + 1;
                    if (out_data !== 32'd0)
                        $display("PPS_TIME after rst_smp_n: read %h in acknowledged read %0d", out_data, acknowledged);
                    check(out_data === 32'd0, "PPS_TIME is 0 after rst_smp_n until the next pulse");
                end else begin
                    check(out_data === 32'd0, "a read that is not served leaves with its data bytes unchanged");
                end
            end
            $display("after the release: %0d reads, %0d acknowledged", tries, acknowledged);
            check(acknowledged == 3, "reads are served after the release");
        end
    endtask

    initial begin
        // clocks run with the resets released first, then every domain is reset together
        #120.0;
        rst_adc_n = 1'b1;
        rst_stl_n = 1'b1;
        rst_ring_n = 1'b1;
        rst_smp_n = 1'b1;
        #200.0;
        rst_smp_n = 1'b0;
        rst_adc_n = 1'b0;
        rst_stl_n = 1'b0;
        rst_ring_n = 1'b0;
        #50.3;
        rst_adc_n = 1'b1;
        #40.1;
        rst_ring_n = 1'b1;
        #33.3;
        rst_stl_n = 1'b1;
        @(posedge clk_adc);
        #6.0;
        rst_smp_n = 1'b1;
        repeat (20) @(negedge clk_ring);

        expect_pps_time(32'd0, "reset value before any pulse");

        wait_frames(2);
        pps_pulse;
        expect_pps_time(stamp, "stamp of the first pulse");
        wait_frames(3);
        pps_pulse;
        expect_pps_time(stamp, "stamp of the second pulse");

        // rst_smp_n alone while a read is in flight, with the other domains running traffic
        fork
            ring_read(PPS_TIME);
            begin
                repeat (4) @(posedge clk_ring);
                #3.7;
                rst_smp_n = 1'b0;
            end
        join
        if (out_header[1] === 1'b1)
            check(out_data === stamp, "a read acknowledged before rst_smp_n returns the stamp");
        else
            check(out_data === 32'd0, "a read cut by rst_smp_n leaves with its data bytes unchanged");
        #400.0;
        @(posedge clk_adc);
        #6.0;
        rst_smp_n = 1'b1;
        reads_after_release;

        wait_frames(2);
        pps_pulse;
        expect_pps_time(stamp, "stamp of the first pulse after rst_smp_n");

        // and once more, released on the other clk_adc phase, with a pulse older than the reset
        wait_frames(2);
        pps_pulse;
        expect_pps_time(stamp, "stamp of a pulse before the second rst_smp_n");
        @(negedge clk_ring);
        rst_smp_n = 1'b0;
        #250.0;
        @(posedge clk_adc);
        #(6.0 + 11.997);
        rst_smp_n = 1'b1;
        reads_after_release;

        $display("pps reset: %0d checks, %0d failed", checks, errors);
        if (errors == 0 && checks > 0)
            $display("PPS RESET PASS");
        else
            $display("PPS RESET FAIL");
        $finish;
    end

    initial begin
        #2_000_000.0;
        $display("PPS RESET FAIL: time-out");
        $finish;
    end

endmodule
