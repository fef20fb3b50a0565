`timescale 1ns/1ps
module corr_tb;

    localparam FRAMES = 16384;

    reg [87:0]  inputs [0:FRAMES-1];
    reg [159:0] expected [0:FRAMES-1];
    reg [31:0]  scenario [0:1];
    reg [8*32-1:0]  case_name;
    reg [8*128-1:0] path;

    // the scenario gives the frame count and the frame of a mid-run rst_smp_n (0 for none)
    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "corr";
        $sformat(path, "tests/cases/receive/%0s_scenario.hex", case_name);
        $readmemh(path, scenario, 0, 1);
        $sformat(path, "tests/cases/receive/%0s_input.hex", case_name);
        $readmemh(path, inputs, 0, scenario[0] - 1);
        $sformat(path, "tests/cases/receive/%0s_expected.hex", case_name);
        $readmemh(path, expected, 0, scenario[0] - 1);
    end

    reg clk_smp = 1'b0;

    always #6 clk_smp = ~clk_smp;

    reg raw_smp_n = 1'b0;
    wire rst_smp_n;

    initial #100 raw_smp_n = 1'b1;

    exc_reset_sync u_reset (
        .clk       (clk_smp),
        .rst_n_in  (raw_smp_n),
        .test_mode (1'b0),
        .rst_n_out (rst_smp_n)
    );

    // frame sequencer stand-in
    reg [6:0]  frame_cycle;
    reg [31:0] cycle_count;
    reg        frame_run;
    integer    frame = 0;

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            frame_cycle <= 7'd0;
            cycle_count <= 32'd0;
            frame_run <= 1'b0;
        end else begin
            frame_run <= 1'b1;
            if (frame_run) begin
                frame_cycle <= frame_cycle == 7'd111 ? 7'd0 : frame_cycle + 7'd1;
                cycle_count <= cycle_count + 32'd1;
                if (frame_cycle == 7'd111) begin
                    frame = frame + 1;
                end
            end
        end
    end

    // The reset frame is started again from cycle 0 after the release, with its inputs
    // given once more.
    initial begin
        #1;
        if (scenario[1] != 0) begin
            wait (frame == scenario[1] && frame_cycle == 7'd70);
            #3.3;
            raw_smp_n = 1'b0;
            #500;
            raw_smp_n = 1'b1;
            $display("rst_smp_n in frame %0d", frame);
        end
    end

    // cancelled samples in frame cycles 55 and 111, unknown when not valid,
    // and the lag, its write and enable for the sample of frame cycle 111 from cycle 60
    // or, for a write during the sample before, from cycle 20 or 33
    reg [15:0] err_i = 16'd0;
    reg [15:0] err_q = 16'd0;
    reg        err_valid = 1'b0;
    reg [11:0] corr_lag = 12'd2048;
    reg        corr_lag_written = 1'b0;
    reg        corr_enable = 1'b0;

    wire [87:0] frame_input = inputs[frame];

    always @(posedge clk_smp) begin
        err_valid <= 1'b0;
        corr_lag_written <= 1'b0;
        if (frame_run && frame_cycle == 7'd54) begin
            err_valid <= frame_input[68];
            err_i <= frame_input[68] ? frame_input[67:52] : 16'hxxxx;
            err_q <= frame_input[68] ? frame_input[51:36] : 16'hxxxx;
        end
        if (frame_run && frame_cycle == 7'd110) begin
            err_valid <= frame_input[32];
            err_i <= frame_input[32] ? frame_input[31:16] : 16'hxxxx;
            err_q <= frame_input[32] ? frame_input[15:0] : 16'hxxxx;
        end
        if (frame_run && frame_cycle == 7'd59) begin
            corr_lag <= frame_input[83:72];
            corr_lag_written <= frame_input[85] & ~frame_input[86];
            corr_enable <= frame_input[84];
        end
        if (frame_run && frame_cycle == 7'd11 && frame > 0 && inputs[frame - 1][86:85] == 2'b11) begin
            corr_lag_written <= 1'b1;
        end
        if (frame_run && frame_cycle == (frame_input[86] ? 7'd32 : 7'd19) && frame_input[87]) begin
            corr_lag <= frame_input[83:72];
            corr_lag_written <= 1'b1;
        end

        // enable pulse, low in frame cycles 20 to 30
        if (frame_run && frame_cycle == 7'd19 && frame_input[69]) begin
            corr_enable <= 1'b0;
        end
        if (frame_run && frame_cycle == 7'd30 && frame_input[69]) begin
            corr_enable <= 1'b1;
        end
    end

    // 1PPS pulses at times unrelated to the clock
    reg pps_in = 1'b0;

    initial begin
        #(123456.789);
        repeat (4) begin
            pps_in = 1'b1;
            #(250.3);
            pps_in = 1'b0;
            #(2718281.83);
        end
    end

    wire [23:0] corr_peak;
    wire [31:0] corr_peak_time;
    wire        corr_valid;
    wire [31:0] pps_time;
    wire [31:0] error_power;
    wire [31:0] rx_count;

    exc_corr dut (
        .clk_smp          (clk_smp),
        .rst_smp_n        (rst_smp_n),
        .scan_en          (1'b0),
        .frame_cycle      (frame_cycle),
        .cycle_count      (cycle_count),
        .err_i            (err_i),
        .err_q            (err_q),
        .err_valid        (err_valid),
        .corr_lag         (corr_lag),
        .corr_lag_written (corr_lag_written),
        .corr_enable      (corr_enable),
        .pps_in           (pps_in),
        .corr_peak        (corr_peak),
        .corr_peak_time   (corr_peak_time),
        .corr_valid       (corr_valid),
        .pps_time         (pps_time),
        .error_power      (error_power),
        .rx_count         (rx_count)
    );

    integer errors = 0;
    integer windows = 0;
    integer pps_checks = 0;
    reg [31:0] time_before = 32'd0;

    // the 1PPS stamp is CYCLE_COUNT three cycles after the first edge that sees pps_in high
    reg     pps_seen = 1'b0;
    reg [31:0] pps_expected;
    integer pps_wait = -1;

    always @(posedge clk_smp) begin
        if (pps_in && !pps_seen) begin
            pps_expected = cycle_count + 32'd4;
            pps_wait = 8;
        end
        pps_seen = pps_in;
        if (pps_wait == 0) begin
            pps_checks = pps_checks + 1;
            if (pps_time !== pps_expected) begin
                errors = errors + 1;
                $display("MISMATCH pps_time %0d, expected %0d", pps_time, pps_expected);
            end
        end
        if (pps_wait >= 0) begin
            pps_wait = pps_wait - 1;
        end
    end

    // every frame in cycle 100: outputs, the last decimated sample and the sum
    integer samples = 0;

    always @(posedge clk_smp) begin
        if (!rst_smp_n) begin
            samples = 0;
        end
        if (frame_run && frame_cycle == 7'd54 && frame_input[68]) begin
            samples = samples + 1;
        end
        if (frame_run && frame_cycle == 7'd110 && frame_input[32]) begin
            samples = samples + 1;
        end
    end

    always @(negedge clk_smp) begin
        if (frame_run && frame_cycle == 7'd100) begin
            if (corr_valid !== expected[frame][152]
                || corr_peak !== expected[frame][151:128]
                || corr_peak_time !== expected[frame][127:96]
                || error_power !== expected[frame][95:64]
                || rx_count !== samples
                || dut.sum_re !== expected[frame][62:40]
                || dut.sum_im !== expected[frame][38:16]
                || dut.z_i !== expected[frame][15:8]
                || dut.z_q !== expected[frame][7:0]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("MISMATCH frame %0d: valid %b peak %0d time %0d power %0d count %0d sum %0d %0d z %0d %0d",
                             frame, corr_valid, corr_peak, corr_peak_time, error_power, rx_count,
                             $signed(dut.sum_re), $signed(dut.sum_im), $signed(dut.z_i), $signed(dut.z_q));
                    $display("         expected: valid %b peak %0d time %0d power %0d count %0d sum %0d %0d z %0d %0d",
                             expected[frame][152], expected[frame][151:128], expected[frame][127:96],
                             expected[frame][95:64], samples, $signed(expected[frame][62:40]),
                             $signed(expected[frame][38:16]), $signed(expected[frame][15:8]),
                             $signed(expected[frame][7:0]));
                end
            end
            if (corr_peak_time != time_before && corr_valid) begin
                windows = windows + 1;
                $display("frame %0d: peak %0d at cycle %0d (frame %0d)", frame, corr_peak,
                         corr_peak_time, corr_peak_time / 112);
            end
            time_before = corr_peak_time;
            if (frame == scenario[0] - 1) begin
                $display("%0s: %0d frames, %0d windows, %0d 1PPS stamps, %0d mismatches",
                         case_name, frame + 1, windows, pps_checks, errors);
                if (errors == 0 && pps_checks == 4) begin
                    $display("CORR PASS");
                end else begin
                    $display("CORR FAIL");
                end
                $finish;
            end
        end
    end

endmodule
