`timescale 1ns/1ps
module rx_reset_tb;

    localparam ADC_SAMPLES = 16384;
    localparam EVENTS = 1024;

    reg [13:0] adc_memory [0:ADC_SAMPLES-1];
    reg [31:0] scenario [0:5];
    reg [31:0] pulses [0:63];
    reg [32:0] expected [0:EVENTS-1];

    initial begin
        $readmemh("tests/cases/receive/front_reset_scenario.hex", scenario, 0, 5);
        $readmemh("tests/cases/receive/front_reset_pulses.hex", pulses, 0, 2 * scenario[5] - 1);
        $readmemh("tests/cases/receive/front_reset_adc.hex", adc_memory, 0, scenario[4] - 1);
        $readmemh("tests/cases/receive/front_reset_expected.hex", expected, 0, scenario[3] - 1);
    end

    // clk_adc rises with every even clk_smp edge
    reg        clk_smp = 1'b0;
    reg        clk_adc = 1'b0;
    integer    edge_number = -1;

    initial begin
        forever begin
            #6;
            edge_number = edge_number + 1;
            clk_smp = 1'b1;
            clk_adc = edge_number % 2 == 0;
            #6;
            clk_smp = 1'b0;
        end
    end

    // raw resets: releases 3 ns after the edges named in the scenario, then
    // rst_smp_n pulses from 3 ns after their edges for their widths in ps
    reg raw_smp_n = 1'b0;
    reg raw_adc_n = 1'b0;
    integer pulse;

    always @(posedge clk_smp) begin
        if (edge_number == scenario[0]) begin
            raw_smp_n <= #3 1'b1;
        end
        if (edge_number == scenario[1]) begin
            raw_adc_n <= #3 1'b1;
        end
    end

    initial begin
        #1;
        for (pulse = 0; pulse < scenario[5]; pulse = pulse + 1) begin
            wait (edge_number == pulses[2 * pulse]);
            #3;
            raw_smp_n = 1'b0;
            #(pulses[2 * pulse + 1] / 1000.0);
            raw_smp_n = 1'b1;
        end
    end

    wire rst_smp_n;
    wire rst_adc_n;

    exc_reset_sync u_smp_reset (
        .clk       (clk_smp),
        .rst_n_in  (raw_smp_n),
        .test_mode (1'b0),
        .rst_n_out (rst_smp_n)
    );

    exc_reset_sync u_adc_reset (
        .clk       (clk_adc),
        .rst_n_in  (raw_adc_n),
        .test_mode (1'b0),
        .rst_n_out (rst_adc_n)
    );

    // ADC data settles 3 ns after the clk_adc edge
    reg [13:0] adc_data;

    initial adc_data = adc_memory[0];

    always @(posedge clk_adc) begin
        adc_data <= #3 adc_memory[edge_number / 2 + 1];
    end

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

    wire [15:0] rx_i;
    wire [15:0] rx_q;
    wire        rx_valid;

    exc_rx_front dut (
        .clk_adc     (clk_adc),
        .rst_adc_n   (rst_adc_n),
        .clk_smp     (clk_smp),
        .rst_smp_n   (rst_smp_n),
        .scan_en     (1'b0),
        .adc_data    (adc_data),
        .rx_phase    (rx_phase),
        .frame_cycle (frame_cycle),
        .frame_run   (frame_run),
        .rx_i        (rx_i),
        .rx_q        (rx_q),
        .rx_valid    (rx_valid)
    );

    // compare in frame cycles 2 and 58, as the canceller takes the sample
    integer events = 0;
    integer valid_events = 0;
    integer errors = 0;

    always @(negedge clk_smp) begin
        if (frame_run && (frame_cycle == 7'd2 || frame_cycle == 7'd58)) begin
            if (rx_valid !== expected[events][32]
                || (rx_valid && (rx_i !== expected[events][31:16] || rx_q !== expected[events][15:0]))) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("MISMATCH event %0d edge %0d frame cycle %0d: valid %b i %h q %h, expected valid %b i %h q %h",
                             events, edge_number, frame_cycle, rx_valid, rx_i, rx_q,
                             expected[events][32], expected[events][31:16], expected[events][15:0]);
                end
            end
            if (rx_valid) begin
                valid_events = valid_events + 1;
            end
            events = events + 1;
        end
        if (edge_number == scenario[2]) begin
            if (events != scenario[3]) begin
                errors = errors + 1;
                $display("MISMATCH %0d events, expected %0d", events, scenario[3]);
            end
            $display("rx_reset: %0d rst_smp_n pulses, %0d events, %0d valid, %0d mismatches",
                     pulse, events, valid_events, errors);
            if (errors == 0 && pulse == scenario[5]) begin
                $display("RX_RESET PASS");
            end else begin
                $display("RX_RESET FAIL");
            end
            $finish;
        end
    end

endmodule
