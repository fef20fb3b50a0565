`timescale 1ns/1ps

module schedule_tb;

    localparam real HALF_PERIOD = 5.9985;
    localparam SLOT = 56;
    localparam IDLE = 56;

    reg        clk_smp = 1'b0;
    reg        rst_smp_n = 1'b1;
    reg        slot_start = 1'b0;
    reg [15:0] tx_i = 16'd0;
    reg [15:0] tx_q = 16'd0;
    reg [15:0] rx_i = 16'd0;
    reg [15:0] rx_q = 16'd0;
    reg        rx_valid = 1'b0;
    reg        adapt = 1'b0;
    reg        coef_clear = 1'b0;
    reg [3:0]  step = 4'd0;
    wire [15:0] err_i;
    wire [15:0] err_q;
    wire        err_valid;
    wire [7:0]  scan_out;

    exc_canceller dut (
        .clk_smp    (clk_smp),
        .rst_smp_n  (rst_smp_n),
        .slot_start (slot_start),
        .tx_i       (tx_i),
        .tx_q       (tx_q),
        .rx_i       (rx_i),
        .rx_q       (rx_q),
        .rx_valid   (rx_valid),
        .adapt      (adapt),
        .coef_clear (coef_clear),
        .step       (step),
        .err_i      (err_i),
        .err_q      (err_q),
        .err_valid  (err_valid),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    always #(HALF_PERIOD) clk_smp = ~clk_smp;

    reg [255:0] case_name;
    integer     seed = 1;
    integer     wrong_cycle = 30;
    integer     early_starts = 0;

    // random samples and controls for the pass that slot_start opens
    task drive_slot;
        begin
            tx_i = $random(seed);
            tx_q = $random(seed);
            rx_i = $random(seed);
            rx_q = $random(seed);
            rx_valid = $random(seed);
            adapt = 1'b1;
            coef_clear = 1'b0;
            step = 4'd2 + ($random(seed) & 4'd3);
            slot_start = 1'b1;
            @(negedge clk_smp);
            slot_start = 1'b0;
        end
    endtask

    task run_slots(input integer count);
        integer slot;
        begin
            for (slot = 0; slot < count; slot = slot + 1) begin
                drive_slot;
                repeat (SLOT - 1) @(negedge clk_smp);
            end
        end
    endtask

    // slot_start in the middle of a pass: the failure the assertion exists for
    task wrong_slot;
        begin
            rst_smp_n = 1'b0;
            repeat (4) @(negedge clk_smp);
            rst_smp_n = 1'b1;
            repeat (3) @(negedge clk_smp);
            run_slots(6);
            drive_slot;
            repeat (wrong_cycle) @(negedge clk_smp);
            $display("slot_start in slot cycle %0d of a pass at %0t", dut.cycle, $time);
            drive_slot;
            repeat (SLOT) @(negedge clk_smp);
            $display("no assertion failed");
            $display("BENCH FAIL");
        end
    endtask

    // Registers start from any state and slot_start comes at any cycle before the first reset.
    // After it, late slot_start and a reset in mid-pass are legal and must pass.
    task random_start;
        integer pulse;
        begin
            #1;
            $display("slot cycle %0d at the start", dut.cycle);
            for (pulse = 0; pulse < 40; pulse = pulse + 1) begin
                repeat ($unsigned($random(seed)) % 40) @(negedge clk_smp);
                if (dut.cycle != IDLE && dut.cycle != SLOT - 1)
                    early_starts = early_starts + 1;
                drive_slot;
            end
            $display("%0d of 40 slot_start pulses before the first reset came in the middle of a pass", early_starts);

            rst_smp_n = 1'b0;
            repeat (4) @(negedge clk_smp);
            rst_smp_n = 1'b1;
            run_slots(8);

            drive_slot;
            repeat (SLOT - 1 + 5) @(negedge clk_smp);
            run_slots(4);

            drive_slot;
            repeat (SLOT - 3) @(negedge clk_smp);
            #2;
            rst_smp_n = 1'b0;
            repeat (3) @(negedge clk_smp);
            rst_smp_n = 1'b1;
            run_slots(8);
            repeat (SLOT) @(negedge clk_smp);

            if (early_starts == 0)
                $display("BENCH FAIL: no slot_start came in the middle of a pass before the reset");
            else
                $display("BENCH PASS");
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("wrong_cycle=%d", wrong_cycle))
            wrong_cycle = 30;
        $display("case %0s, seed %0d", case_name, seed);
        if (case_name == "wrong_slot")
            wrong_slot;
        else if (case_name == "random_start")
            random_start;
        else
            $display("BENCH FAIL: unknown case %0s", case_name);
        $finish;
    end

endmodule
