module exc_corr (
    input  wire        clk_smp,
    input  wire        rst_smp_n,
    input  wire        scan_en,
    input  wire [6:0]  frame_cycle,
    input  wire [31:0] cycle_count,
    input  wire [15:0] err_i,
    input  wire [15:0] err_q,
    input  wire        err_valid,
    input  wire [11:0] corr_lag,
    input  wire        corr_lag_written,
    input  wire        corr_enable,
    input  wire        pps_in,
    output reg  [23:0] corr_peak,
    output reg  [31:0] corr_peak_time,
    output reg         corr_valid,
    output wire [31:0] pps_time,
    output wire [31:0] error_power,
    output wire [31:0] rx_count
);

    localparam [4:0] STEP_LAST = 5'd21;
    localparam [4:0] STEP_IDLE = 5'd31;
    localparam [11:0] HISTORY_LAST = 12'd2559;
    localparam [11:0] HISTORY_FULL = 12'd2048;
    localparam [6:0] SUM_FULL = 7'd112;
    localparam [11:0] WINDOW_LAST = 12'd2159;

    // halfband decimation of the cancelled samples, one z(n) a frame
    wire       second_slot = frame_cycle >= 7'd56;
    wire [7:0] z_i;
    wire [7:0] z_q;
    wire       z_ready;

    exc_corr_halfband u_halfband (
        .clk_smp      (clk_smp),
        .rst_smp_n    (rst_smp_n),
        .scan_en      (scan_en),
        .sample_i     (err_i),
        .sample_q     (err_q),
        .sample_valid (err_valid),
        .second_slot  (second_slot),
        .z_i          (z_i),
        .z_q          (z_q),
        .z_ready      (z_ready)
    );

    // time of z(n): CYCLE_COUNT of its second-slot sample
    wire        time_clk;
    reg  [31:0] sample_time;

    exc_clock_gate u_gate_time (
        .clk       (clk_smp),
        .enable    (err_valid & second_slot),
        .scan_en   (scan_en),
        .gated_clk (time_clk)
    );

    always @(posedge time_clk) begin
        sample_time <= cycle_count;
    end

    // sequence of one decimated sample
    reg [4:0] step;

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            step <= STEP_IDLE;
        end else if (z_ready) begin
            step <= 5'd0;
        end else if (step == STEP_LAST) begin
            step <= STEP_IDLE;
        end else if (step != STEP_IDLE) begin
            step <= step + 5'd1;
        end
    end

    wire step_start = step == 5'd0;
    wire step_end = step == STEP_LAST;

    // A write of CORR_LAG, or corr_enable low in any cycle, is remembered until the
    // next z(n), which restarts the sum. An enable that falls and rises again between
    // two samples must still restart it.
    reg  [11:0] lag;
    reg  [11:0] history_count;
    reg  [6:0]  products;
    reg         add_now;
    reg         subtract_now;
    reg         restart_pending;

    wire restart = ~corr_enable | restart_pending | corr_lag_written;

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            restart_pending <= 1'b0;
        end else if (step_start) begin
            restart_pending <= 1'b0;
        end else if (corr_lag_written | ~corr_enable) begin
            restart_pending <= 1'b1;
        end
    end

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            lag <= 12'd0;
            add_now <= 1'b0;
            subtract_now <= 1'b0;
        end else if (step_start) begin
            lag <= corr_lag;
            add_now <= corr_enable & (history_count >= corr_lag);
            subtract_now <= ~restart & (products == SUM_FULL);
        end
    end

    // history pointer and read addresses, modulo 2,560 samples
    reg  [11:0] write_pointer;
    reg  [12:0] difference;
    reg  [11:0] read_index;

    wire [11:0] wrapped = difference[11:0] + 12'd2560;

    always @(posedge clk_smp) begin
        case (step)
            5'd0: difference <= {1'b0, write_pointer} - {1'b0, corr_lag};
            5'd1: difference <= {1'b0, write_pointer} - 13'd112;
            default: difference <= difference - {1'b0, lag};
        endcase
        read_index <= difference[12] ? wrapped : difference[11:0];
    end

    // SRAM requests: the write of z(n), then z(n-L), z(n-112), z(n-112-L)
    wire        access_write = step_start;
    wire        access_read = (step == 5'd2 & add_now) | ((step == 5'd3 | step == 5'd4) & subtract_now);
    wire [11:0] access_index = access_write ? write_pointer : read_index;
    wire [2:0]  access_select = {3{access_write | access_read}}
                              & {access_index[11:10] == 2'd2, access_index[11:10] == 2'd1, access_index[11:10] == 2'd0};

    reg [2:0] port_select;
    reg [2:0] read_pending;
    reg       port_write0;
    reg       port_write1;
    reg       port_write2;

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            port_select <= 3'd0;
            read_pending <= 3'd0;
        end else begin
            port_select <= access_select;
            read_pending <= port_select & ~{port_write2, port_write1, port_write0};
        end
    end

    // port registers beside each macro
    wire        port0_clk;
    wire        port1_clk;
    wire        port2_clk;
    reg         port_upper0;
    reg         port_upper1;
    reg         port_upper2;
    reg         port_lower0;
    reg         port_lower1;
    reg         port_lower2;
    reg  [8:0]  port_address0;
    reg  [8:0]  port_address1;
    reg  [7:0]  port_address2;
    reg  [15:0] port_data0;
    reg  [15:0] port_data1;
    reg  [15:0] port_data2;

    exc_clock_gate u_gate_port0 (
        .clk       (clk_smp),
        .enable    (access_select[0]),
        .scan_en   (scan_en),
        .gated_clk (port0_clk)
    );

    exc_clock_gate u_gate_port1 (
        .clk       (clk_smp),
        .enable    (access_select[1]),
        .scan_en   (scan_en),
        .gated_clk (port1_clk)
    );

    exc_clock_gate u_gate_port2 (
        .clk       (clk_smp),
        .enable    (access_select[2]),
        .scan_en   (scan_en),
        .gated_clk (port2_clk)
    );

    always @(posedge port0_clk) begin
        port_write0 <= access_write;
        port_upper0 <= access_index[0];
        port_lower0 <= ~access_index[0];
        port_address0 <= access_index[9:1];
        port_data0 <= {z_i, z_q};
    end

    always @(posedge port1_clk) begin
        port_write1 <= access_write;
        port_upper1 <= access_index[0];
        port_lower1 <= ~access_index[0];
        port_address1 <= access_index[9:1];
        port_data1 <= {z_i, z_q};
    end

    always @(posedge port2_clk) begin
        port_write2 <= access_write;
        port_upper2 <= access_index[0];
        port_lower2 <= ~access_index[0];
        port_address2 <= access_index[8:1];
        port_data2 <= {z_i, z_q};
    end

    wire [31:0] read_data0;
    wire [31:0] read_data1;
    wire [31:0] read_data2;

    exc_sram_512x32 u_corr_hist0 (
        .clk          (clk_smp),
        .chip_select  (port_select[0]),
        .write_enable (port_write0),
        .write_mask   ({port_upper0, port_upper0, port_lower0, port_lower0}),
        .address      (port_address0),
        .write_data   ({port_data0, port_data0}),
        .read_data    (read_data0)
    );

    exc_sram_512x32 u_corr_hist1 (
        .clk          (clk_smp),
        .chip_select  (port_select[1]),
        .write_enable (port_write1),
        .write_mask   ({port_upper1, port_upper1, port_lower1, port_lower1}),
        .address      (port_address1),
        .write_data   ({port_data1, port_data1}),
        .read_data    (read_data1)
    );

    exc_sram_256x32 u_corr_hist2 (
        .clk          (clk_smp),
        .chip_select  (port_select[2]),
        .write_enable (port_write2),
        .write_mask   ({port_upper2, port_upper2, port_lower2, port_lower2}),
        .address      (port_address2),
        .write_data   ({port_data2, port_data2}),
        .read_data    (read_data2)
    );

    // read data arrives after the falling edge and is captured beside each
    // macro at the next rising edge, a half-cycle path with nothing in front
    wire        capture0_clk;
    wire        capture1_clk;
    wire        capture2_clk;
    reg  [31:0] capture0;
    reg  [31:0] capture1;
    reg  [31:0] capture2;

    exc_clock_gate u_gate_capture0 (
        .clk       (clk_smp),
        .enable    (read_pending[0]),
        .scan_en   (scan_en),
        .gated_clk (capture0_clk)
    );

    exc_clock_gate u_gate_capture1 (
        .clk       (clk_smp),
        .enable    (read_pending[1]),
        .scan_en   (scan_en),
        .gated_clk (capture1_clk)
    );

    exc_clock_gate u_gate_capture2 (
        .clk       (clk_smp),
        .enable    (read_pending[2]),
        .scan_en   (scan_en),
        .gated_clk (capture2_clk)
    );

    always @(posedge capture0_clk) begin
        capture0 <= read_data0;
    end

    always @(posedge capture1_clk) begin
        capture1 <= read_data1;
    end

    always @(posedge capture2_clk) begin
        capture2 <= read_data2;
    end

    // macro and half of each read, carried to the cycle after its capture
    reg [2:0] tag_port;
    reg [2:0] tag_capture;
    reg [2:0] tag_select;

    always @(posedge clk_smp) begin
        tag_port <= {access_index[11:10], access_index[0]};
        tag_capture <= tag_port;
        tag_select <= tag_capture;
    end

    wire [31:0] word_selected = tag_select[2] ? capture2 : (tag_select[1] ? capture1 : capture0);
    wire [15:0] sample_selected = tag_select[0] ? word_selected[31:16] : word_selected[15:0];

    // read samples in arrival order: after step 7, sample_c = z(n-L),
    // sample_b = z(n-112), sample_a = z(n-112-L)
    wire        chain_clk;
    reg  [15:0] sample_a;
    reg  [15:0] sample_b;
    reg  [15:0] sample_c;

    exc_clock_gate u_gate_chain (
        .clk       (clk_smp),
        .enable    (step == 5'd5 || step == 5'd6 || step == 5'd7),
        .scan_en   (scan_en),
        .gated_clk (chain_clk)
    );

    always @(posedge chain_clk) begin
        sample_a <= sample_selected;
        sample_b <= sample_a;
        sample_c <= sample_b;
    end

    // products, one a cycle in steps 8 to 15:
    // Re += zI aI + zQ aQ, Im += zQ aI - zI aQ for z(n) conj(z(n-L)),
    // and the same subtracted for z(n-112) conj(z(n-112-L))
    wire [2:0] product_index = step[2:0];
    wire       product_step = step[4:3] == 2'b01;
    wire       product_second = product_index[2];
    wire       product_cross = product_index[1];
    wire       x_quadrature = product_index[0] ^ product_index[1];
    wire       y_quadrature = product_index[0];

    wire [15:0] x_sample = product_second ? sample_b : {z_i, z_q};
    wire [15:0] y_sample = product_second ? sample_a : sample_c;

    reg  [7:0] operand_x;
    reg  [7:0] operand_y;
    reg  [10:0] partial_high;
    reg  [11:0] partial_low;
    reg  [14:0] product;

    wire [10:0] high_full = $signed(operand_x) * $signed(operand_y[7:4]);
    wire [11:0] low_full = $signed(operand_x) * $signed({1'b0, operand_y[3:0]});

    always @(posedge clk_smp) begin
        operand_x <= x_quadrature ? x_sample[7:0] : x_sample[15:8];
        operand_y <= y_quadrature ? y_sample[7:0] : y_sample[15:8];
        partial_high <= high_full;
        partial_low <= low_full;
        product <= {partial_high, 4'd0} + {{3{partial_low[11]}}, partial_low};
    end

    // control travels with the product: valid, imaginary part, subtract
    reg [2:0] control_operand;
    reg [2:0] control_partial;
    reg [2:0] control_product;

    wire product_enabled = product_step & (product_second ? subtract_now : add_now);
    wire product_negate = product_second ^ (product_index[1] & product_index[0]);

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            control_operand <= 3'd0;
            control_partial <= 3'd0;
            control_product <= 3'd0;
        end else begin
            control_operand <= {product_enabled, product_cross, product_negate};
            control_partial <= control_operand;
            control_product <= control_partial;
        end
    end

    // correlation sum
    wire        sum_clear = step_start & restart;
    wire        sum_clk;
    reg  [22:0] sum_re;
    reg  [22:0] sum_im;

    wire [22:0] sum_target = control_product[1] ? sum_im : sum_re;
    wire [22:0] product_wide = {{8{product[14]}}, product};
    wire [22:0] sum_updated = control_product[0] ? sum_target - product_wide : sum_target + product_wide;

    exc_clock_gate u_gate_sum (
        .clk       (clk_smp),
        .enable    (sum_clear | control_product[2]),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always @(posedge sum_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            sum_re <= 23'd0;
            sum_im <= 23'd0;
        end else if (sum_clear) begin
            sum_re <= 23'd0;
            sum_im <= 23'd0;
        end else if (control_product[1]) begin
            sum_im <= sum_updated;
        end else begin
            sum_re <= sum_updated;
        end
    end

    // |Re| + |Im| of the finished sum, ready from step 20
    wire [22:0] magnitude_re = sum_re[22] ? 23'd0 - sum_re : sum_re;
    wire [22:0] magnitude_im = sum_im[22] ? 23'd0 - sum_im : sum_im;
    reg  [23:0] metric;

    always @(posedge clk_smp) begin
        metric <= {1'b0, magnitude_re} + {1'b0, magnitude_im};
    end

    // bookkeeping at the end of the sequence
    reg [11:0] window_count;

    wire eligible = add_now & (products >= SUM_FULL - 7'd1);
    wire window_first = window_count == 12'd0;
    wire window_last = window_count == WINDOW_LAST;

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            write_pointer <= 12'd0;
            history_count <= 12'd0;
            products <= 7'd0;
            window_count <= 12'd0;
        end else if (sum_clear) begin
            products <= 7'd0;
            window_count <= 12'd0;
        end else if (step_end) begin
            write_pointer <= write_pointer == HISTORY_LAST ? 12'd0 : write_pointer + 12'd1;
            if (history_count != HISTORY_FULL) begin
                history_count <= history_count + 12'd1;
            end
            if (add_now && products != SUM_FULL) begin
                products <= products + 7'd1;
            end
            if (eligible) begin
                window_count <= window_last ? 12'd0 : window_count + 12'd1;
            end
        end
    end

    // A window that ends between a lag write or corr_enable low and the restart
    // belongs to the old sum, so it neither sets corr_valid nor loads the peak.
    wire window_done = step_end & eligible & window_last & ~restart;

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            corr_valid <= 1'b0;
        end else if (restart) begin
            corr_valid <= 1'b0;
        end else if (window_done) begin
            corr_valid <= 1'b1;
        end
    end

    // peak of the window, the first of equal values
    reg  [23:0] window_max;
    reg  [31:0] window_time;

    wire        take_sample = window_first | (metric > window_max);
    wire [23:0] candidate = take_sample ? metric : window_max;
    wire [31:0] candidate_time = take_sample ? sample_time : window_time;
    wire        window_clk;
    wire        peak_clk;

    exc_clock_gate u_gate_window (
        .clk       (clk_smp),
        .enable    (step_end & eligible),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    exc_clock_gate u_gate_peak (
        .clk       (clk_smp),
        .enable    (window_done),
        .scan_en   (scan_en),
        .gated_clk (peak_clk)
    );

    always @(posedge window_clk) begin
        window_max <= candidate;
        window_time <= candidate_time;
    end

    always @(posedge peak_clk or negedge rst_smp_n) begin
        if (!rst_smp_n) begin
            corr_peak <= 24'd0;
            corr_peak_time <= 32'd0;
        end else begin
            corr_peak <= candidate;
            corr_peak_time <= candidate_time;
        end
    end

    // residual power and sample count
    exc_rx_monitor u_monitor (
        .clk_smp     (clk_smp),
        .rst_smp_n   (rst_smp_n),
        .scan_en     (scan_en),
        .err_i       (err_i),
        .err_q       (err_q),
        .err_valid   (err_valid),
        .error_power (error_power),
        .rx_count    (rx_count)
    );

    // 1PPS time stamp
    exc_pps u_pps (
        .clk_smp     (clk_smp),
        .rst_smp_n   (rst_smp_n),
        .scan_en     (scan_en),
        .pps_in      (pps_in),
        .cycle_count (cycle_count),
        .pps_time    (pps_time)
    );

endmodule
