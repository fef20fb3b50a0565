module exc_canceller #(
    parameter TAPS = 32
) (
    input  wire        clk_smp,
    input  wire        rst_smp_n,
    input  wire        slot_start,
    input  wire [15:0] tx_i,
    input  wire [15:0] tx_q,
    input  wire [15:0] rx_i,
    input  wire [15:0] rx_q,
    input  wire        rx_valid,
    input  wire        adapt,
    input  wire        coef_clear,
    input  wire [3:0]  step,
    output reg  [15:0] err_i,
    output reg  [15:0] err_q,
    output reg         err_valid,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    // test_mode has no load, and scan_in is connected when scan is inserted
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    localparam SLOT_CYCLES = 56;
    localparam IDLE = 56;
    localparam TAP1_CYCLE = 49 - TAPS;
    localparam LAST_TAP_CYCLE = 47;
    localparam FIRST_SUM_CYCLE = 3;
    localparam LAST_PRODUCT_CYCLE = 49;
    localparam ERROR_CYCLE = 51;
    localparam SCALE_CYCLE = 52;
    localparam MAX_UPDATE_DELAY = 9;

    assign scan_out = 8'd0;

    // slot cycle, parked at IDLE until the next slot_start
    reg [5:0] cycle;

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n)
            cycle <= IDLE[5:0];
        else if (slot_start)
            cycle <= 6'd0;
        else if (cycle != IDLE[5:0])
            cycle <= cycle + 6'd1;
    end

    // the update port runs two cycles ahead of the fir port
    wire [5:0] update_cycle = (cycle >= 6'd54 && cycle <= 6'd55) ? cycle - 6'd54 : cycle + 6'd2;

    wire fir_step = (cycle == 6'd0) || (cycle >= TAP1_CYCLE[5:0] && cycle < LAST_TAP_CYCLE[5:0]);
    wire update_step = (update_cycle == 6'd0) || (update_cycle >= TAP1_CYCLE[5:0] && update_cycle < LAST_TAP_CYCLE[5:0]);
    wire update_load = update_cycle == SLOT_CYCLES[5:0] - 6'd1;

    // inputs of the pass
    wire capture_clk;

    exc_clock_gate u_capture_gate (
        .clk       (clk_smp),
        .enable    (slot_start),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    reg signed [15:0] receive_i;
    reg signed [15:0] receive_q;
    reg               receive_valid;
    reg               clear_pass;
    reg               write_pass;
    reg [3:0]         step_shift;

    // an update needs the error of a pass that ended just before this one
    wire error_usable = receive_valid && cycle == SLOT_CYCLES[5:0] - 6'd1;

    always @(posedge capture_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            receive_i <= 16'sd0;
            receive_q <= 16'sd0;
            receive_valid <= 1'b0;
            clear_pass <= 1'b0;
            write_pass <= 1'b0;
            step_shift <= 4'd0;
        end else begin
            receive_i <= rx_i;
            receive_q <= rx_q;
            receive_valid <= rx_valid;
            clear_pass <= coef_clear;
            write_pass <= coef_clear || (adapt && error_usable);
            step_shift <= step;
        end
    end

    // tap selects, one copy for each of the i and q coefficient slices
    reg [TAPS-1:0] tap_select_i;
    reg [TAPS-1:0] tap_select_q;
    reg [TAPS-1:0] write_select;

    wire tap1_issue = cycle == TAP1_CYCLE[5:0] - 6'd1;

    // keep stops synthesis from merging the two copies back into one
    (* keep *)
    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n)
            tap_select_i <= {TAPS{1'b0}};
        else
            tap_select_i <= {tap_select_i[TAPS-2:1], tap1_issue, slot_start};
    end

    (* keep *)
    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n)
            tap_select_q <= {TAPS{1'b0}};
        else
            tap_select_q <= {tap_select_q[TAPS-2:1], tap1_issue, slot_start};
    end

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n)
            write_select <= {TAPS{1'b0}};
        else
            write_select <= tap_select_i & {TAPS{write_pass}};
    end

    // banks
    wire signed [15:0] fir_x_i;
    wire signed [15:0] fir_x_q;
    wire signed [15:0] update_x_i;
    wire signed [15:0] update_x_q;
    wire signed [23:0] coef_i;
    wire signed [23:0] coef_q;
    wire signed [23:0] write_i;
    wire signed [23:0] write_q;

    exc_canc_history #(
        .TAPS (TAPS)
    ) u_history (
        .clk         (clk_smp),
        .rst_n       (rst_smp_n),
        .scan_en     (scan_en),
        .write       (slot_start),
        .tx_i        (tx_i),
        .tx_q        (tx_q),
        .fir_step    (fir_step),
        .update_load (update_load),
        .update_step (update_step),
        .fir_i       (fir_x_i),
        .fir_q       (fir_x_q),
        .update_i    (update_x_i),
        .update_q    (update_x_q)
    );

    exc_canc_coef_bank #(
        .TAPS (TAPS)
    ) u_coef (
        .clk          (clk_smp),
        .rst_n        (rst_smp_n),
        .scan_en      (scan_en),
        .select_i     (tap_select_i),
        .select_q     (tap_select_q),
        .write_select (write_select),
        .write_i      (write_i),
        .write_q      (write_q),
        .read_i       (coef_i),
        .read_q       (coef_q)
    );

    // fir product
    wire signed [34:0] product_i;
    wire signed [34:0] product_q;

    exc_canc_cmul #(
        .A_WIDTH   (18),
        .B_WIDTH   (16),
        .LOW_WIDTH (9),
        .CONJUGATE (0),
        .DROP_BITS (0)
    ) u_fir_mult (
        .clk       (clk_smp),
        .a_i       (coef_i[23:6]),
        .a_q       (coef_q[23:6]),
        .b_i       (fir_x_i),
        .b_q       (fir_x_q),
        .product_i (product_i),
        .product_q (product_q)
    );

    // accumulator, loaded with the product of tap 0
    reg signed [39:0] accumulator_i;
    reg signed [39:0] accumulator_q;

    wire signed [39:0] addend_i = {{5{product_i[34]}}, product_i};
    wire signed [39:0] addend_q = {{5{product_q[34]}}, product_q};

    always @(posedge clk_smp) begin
        if (cycle == FIRST_SUM_CYCLE[5:0]) begin
            accumulator_i <= addend_i;
            accumulator_q <= addend_q;
        end else begin
            accumulator_i <= accumulator_i + addend_i;
            accumulator_q <= accumulator_q + addend_q;
        end
    end

    // error
    wire signed [22:0] sum_i = accumulator_i[39:17];
    wire signed [22:0] sum_q = accumulator_q[39:17];

    wire signed [15:0] estimate_i = (sum_i[22:15] == {8{sum_i[22]}}) ? sum_i[15:0] : {sum_i[22], {15{~sum_i[22]}}};
    wire signed [15:0] estimate_q = (sum_q[22:15] == {8{sum_q[22]}}) ? sum_q[15:0] : {sum_q[22], {15{~sum_q[22]}}};

    wire signed [16:0] difference_i = receive_i - estimate_i;
    wire signed [16:0] difference_q = receive_q - estimate_q;

    wire signed [15:0] error_i = (difference_i[16] == difference_i[15]) ? difference_i[15:0] : {difference_i[16], {15{~difference_i[16]}}};
    wire signed [15:0] error_q = (difference_q[16] == difference_q[15]) ? difference_q[15:0] : {difference_q[16], {15{~difference_q[16]}}};

    wire error_clk;

    exc_clock_gate u_error_gate (
        .clk       (clk_smp),
        .enable    (cycle == ERROR_CYCLE[5:0]),
        .scan_en   (scan_en),
        .gated_clk (error_clk)
    );

    always @(posedge error_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            err_i <= 16'd0;
            err_q <= 16'd0;
        end else begin
            err_i <= error_i;
            err_q <= error_q;
        end
    end

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n)
            err_valid <= 1'b0;
        else
            err_valid <= cycle == ERROR_CYCLE[5:0] && receive_valid;
    end

    // step size, with the step of the pass that made the error
    wire scale_clk;

    exc_clock_gate u_scale_gate (
        .clk       (clk_smp),
        .enable    (cycle == SCALE_CYCLE[5:0]),
        .scan_en   (scan_en),
        .gated_clk (scale_clk)
    );

    reg signed [15:0] scaled_i;
    reg signed [15:0] scaled_q;

    wire signed [15:0] error_held_i = err_i;
    wire signed [15:0] error_held_q = err_q;

    always @(posedge scale_clk) begin
        scaled_i <= error_held_i >>> step_shift;
        scaled_q <= error_held_q >>> step_shift;
    end

    // update product, mu e times conj(x), floor of a 7-bit shift
    wire signed [25:0] update_i;
    wire signed [25:0] update_q;

    exc_canc_cmul #(
        .A_WIDTH   (16),
        .B_WIDTH   (16),
        .LOW_WIDTH (8),
        .CONJUGATE (1),
        .DROP_BITS (7)
    ) u_update_mult (
        .clk       (clk_smp),
        .a_i       (scaled_i),
        .a_q       (scaled_q),
        .b_i       (update_x_i),
        .b_q       (update_x_q),
        .product_i (update_i),
        .product_q (update_q)
    );

    // new coefficient, on the bus to every tap
    wire signed [26:0] next_i = {{3{coef_i[23]}}, coef_i} + {update_i[25], update_i};
    wire signed [26:0] next_q = {{3{coef_q[23]}}, coef_q} + {update_q[25], update_q};

    wire signed [23:0] limited_i = (next_i[26:23] == {4{next_i[26]}}) ? next_i[23:0] : {next_i[26], {23{~next_i[26]}}};
    wire signed [23:0] limited_q = (next_q[26:23] == {4{next_q[26]}}) ? next_q[23:0] : {next_q[26], {23{~next_q[26]}}};

    assign write_i = clear_pass ? 24'sd0 : limited_i;
    assign write_q = clear_pass ? 24'sd0 : limited_q;

`ifndef SYNTHESIS
    // Registers start from any state, so the schedule is checked only after a first reset.
    reg reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk_smp) begin
        if (!rst_smp_n)
            reset_seen <= 1'b1;
    end

    // w_0 is the first coefficient to take the new error. The loop tolerates at most nine cycles
    // from the last product to that write.
    always @(posedge clk_smp) begin
        if (reset_seen && rst_smp_n && write_select[0] && !clear_pass)
            assert (SLOT_CYCLES + cycle - LAST_PRODUCT_CYCLE <= MAX_UPDATE_DELAY);
    end

    // the schedule assumes slot_start every 56 cycles once started
    always @(posedge clk_smp) begin
        if (reset_seen && rst_smp_n && slot_start && cycle != IDLE[5:0])
            assert (cycle == SLOT_CYCLES[5:0] - 6'd1);
    end
`endif

endmodule
