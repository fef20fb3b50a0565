`timescale 1ns/1ps

module tb_underflow;

    localparam real HALF_PERIOD = 5.9985;
    localparam integer FRAME_CYCLES = 112;
    localparam integer LIMIT = 65535;
    localparam integer FIRST_WORD = 2;
    localparam integer SECOND_WORD = 5;
    localparam integer WORD_FRAMES = 2;
    localparam integer HOLD_FRAMES = 500;
    localparam integer AFTER_RESET_FRAMES = 8;

    // +saturation=65534 makes the testbench expect a wrong limit, to see it fail
    integer saturation;

    // clocks, clk_adc rising with every second clk_smp rising edge
    reg clk_smp = 1'b0;
    reg clk_adc = 1'b0;

    initial begin
        forever begin
            #(HALF_PERIOD);
            clk_smp = 1'b1;
            clk_adc = ~clk_adc;
            #(HALF_PERIOD);
            clk_smp = 1'b0;
        end
    end

    // resets
    reg  reset_smp_pin_n = 1'b0;
    reg  reset_adc_pin_n = 1'b0;
    wire rst_smp_n;
    wire rst_adc_n;

    exc_reset_sync u_smp_reset (
        .clk       (clk_smp),
        .rst_n_in  (reset_smp_pin_n),
        .test_mode (1'b0),
        .rst_n_out (rst_smp_n)
    );

    exc_reset_sync u_adc_reset (
        .clk       (clk_adc),
        .rst_n_in  (reset_adc_pin_n),
        .test_mode (1'b0),
        .rst_n_out (rst_adc_n)
    );

    // units under test
    wire  [6:0] frame_cycle;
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

    reg         fifo_empty = 1'b1;
    reg  [63:0] fifo_data = 64'd0;
    wire        fifo_pop;
    wire [15:0] read_fm;
    wire [15:0] read_ofdm_i;
    wire [15:0] read_ofdm_q;
    wire        fm_muted;
    wire        ofdm_muted;
    wire [15:0] underflow_count;

    exc_delay u_delay (
        .clk_smp         (clk_smp),
        .rst_smp_n       (rst_smp_n),
        .scan_en         (1'b0),
        .frame_start     (frame_start),
        .fifo_empty      (fifo_empty),
        .fifo_data       (fifo_data),
        .fifo_pop        (fifo_pop),
        .delay_fm        (11'd16),
        .delay_ofdm      (11'd16),
        .read_fm         (read_fm),
        .read_ofdm_i     (read_ofdm_i),
        .read_ofdm_q     (read_ofdm_q),
        .fm_muted        (fm_muted),
        .ofdm_muted      (ofdm_muted),
        .underflow_count (underflow_count)
    );

    // bookkeeping
    integer errors = 0;
    integer checks = 0;
    integer frame = 0;
    integer total_frames = 0;
    integer empty_frames = 0;
    integer pops = 0;
    integer expected_count = 0;
    integer saturated_frame = -1;
    reg     running = 1'b0;

    task fail;
        input [1023:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR frame %0d cycle %0d: %0s, underflow_count %0d, expected %0d", frame, frame_cycle, message, underflow_count, expected_count);
            end
        end
    endtask

    function word_frame;
        input integer number;
        begin
            word_frame = number == FIRST_WORD || number == SECOND_WORD;
        end
    endfunction

    // FIFO head of the next frame, set in frame cycle 0 and held until it is taken
    always @(posedge clk_smp) begin
        if (running && frame_start) begin
            if (fifo_pop !== word_frame(frame)) begin
                fail("fifo_pop");
            end
            pops = pops + fifo_pop;
            if (!word_frame(frame)) begin
                empty_frames = empty_frames + 1;
            end
            expected_count = empty_frames < saturation ? empty_frames : saturation;
            frame = frame + 1;
            total_frames = total_frames + 1;
            fifo_empty <= !word_frame(frame);
            fifo_data <= {$random, $random};
        end
    end

    // count, every cycle
    always @(negedge clk_smp) begin
        if (running) begin
            checks = checks + 1;
            if (underflow_count !== expected_count[15:0]) begin
                fail("underflow_count");
            end
            if (underflow_count === LIMIT[15:0] && saturated_frame < 0) begin
                saturated_frame = frame;
            end
        end
    end

    // run
    initial begin
        if (!$value$plusargs("saturation=%d", saturation)) begin
            saturation = LIMIT;
        end

        repeat (5) @(posedge clk_smp);
        reset_adc_pin_n = 1'b1;
        repeat (7) @(posedge clk_smp);
        reset_smp_pin_n = 1'b1;
        @(posedge rst_smp_n);
        running = 1'b1;

        // up to the limit and a few hundred frames past it
        wait (frame == LIMIT + WORD_FRAMES + HOLD_FRAMES);
        if (saturated_frame != LIMIT + WORD_FRAMES) begin
            $display("  first seen at 65,535 in frame %0d, %0d expected", saturated_frame, LIMIT + WORD_FRAMES);
            errors = errors + 1;
        end
        if (underflow_count !== LIMIT[15:0] || frame - saturated_frame < HOLD_FRAMES) begin
            $display("  %0d after %0d frames at the limit", underflow_count, frame - saturated_frame);
            errors = errors + 1;
        end
        $display("saturation: 65,535 reached after %0d frames, held for %0d more", saturated_frame, frame - saturated_frame);

        // reset in mid-frame while saturated
        wait (frame_cycle == 7'd60);
        @(posedge clk_smp);
        #1;
        reset_smp_pin_n = 1'b0;
        frame = 0;
        empty_frames = 0;
        expected_count = 0;
        fifo_empty = 1'b1;
        repeat (2) @(negedge clk_smp);
        if (underflow_count !== 16'd0) begin
            $display("  %0d in reset", underflow_count);
            errors = errors + 1;
        end
        repeat (7) @(posedge clk_smp);
        reset_smp_pin_n = 1'b1;

        // counting again from zero, words taken again in frames 2 and 5
        wait (frame == AFTER_RESET_FRAMES);
        @(negedge clk_smp);
        if (underflow_count !== AFTER_RESET_FRAMES - WORD_FRAMES) begin
            $display("  %0d after the reset, %0d expected", underflow_count, AFTER_RESET_FRAMES - WORD_FRAMES);
            errors = errors + 1;
        end
        if (pops != 2 * WORD_FRAMES) begin
            $display("  %0d words taken, %0d expected", pops, 2 * WORD_FRAMES);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("PASS tb_underflow: %0d frames, %0d words taken, %0d checks", total_frames, pops, checks);
        end else begin
            $display("FAIL tb_underflow: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(HALF_PERIOD * 2 * FRAME_CYCLES * (LIMIT + HOLD_FRAMES + 100));
        $display("FAIL tb_underflow: timeout");
        $finish;
    end

endmodule
