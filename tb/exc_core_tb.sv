`timescale 1ns/1ps

module exc_core_tb;

    localparam int FRAME = 112;
    localparam int SLOT = 56;
    localparam int MAXF = 16384;
    localparam int NODE = 5;

    localparam bit [7:0] REG_ID = 8'h00;
    localparam bit [7:0] REG_CONTROL = 8'h01;
    localparam bit [7:0] REG_DELAY_FM = 8'h02;
    localparam bit [7:0] REG_DELAY_OFDM = 8'h03;
    localparam bit [7:0] REG_DEVIATION = 8'h04;
    localparam bit [7:0] REG_INJECTION = 8'h05;
    localparam bit [7:0] REG_FM_LEVEL = 8'h06;
    localparam bit [7:0] REG_STEP = 8'h07;
    localparam bit [7:0] REG_CORR_LAG = 8'h08;
    localparam bit [7:0] REG_STATUS = 8'h09;
    localparam bit [7:0] REG_UNDERFLOW = 8'h0A;
    localparam bit [7:0] REG_SEQUENCE = 8'h0B;
    localparam bit [7:0] REG_CORR_PEAK = 8'h0C;
    localparam bit [7:0] REG_CORR_PEAK_TIME = 8'h0D;
    localparam bit [7:0] REG_PPS_TIME = 8'h0E;
    localparam bit [7:0] REG_ERROR_POWER = 8'h0F;
    localparam bit [7:0] REG_CYCLE_COUNT = 8'h10;
    localparam bit [7:0] REG_RX_COUNT = 8'h11;

    localparam bit [31:0] TX_ENABLE = 32'h1;
    localparam bit [31:0] ADAPT_ENABLE = 32'h2;
    localparam bit [31:0] COEF_CLEAR = 32'h4;
    localparam bit [31:0] CORR_ENABLE = 32'h8;

    // ports
    logic        clk_smp = 1'b0;
    logic        clk_adc = 1'b0;
    logic        clk_stl = 1'b0;
    logic        clk_ring = 1'b0;
    logic        rst_smp_n = 1'b1;
    logic        rst_adc_n = 1'b1;
    logic        rst_stl_n = 1'b1;
    logic        rst_ring_n = 1'b1;
    logic [63:0] stl_data = 64'd0;
    logic        stl_valid = 1'b0;
    wire         stl_ready;
    logic        pps_in = 1'b0;
    logic [7:0]  ring_in_data = 8'd0;
    logic        ring_in_valid = 1'b0;
    wire  [7:0]  ring_out_data;
    wire         ring_out_valid;
    logic [13:0] adc_data = 14'd0;
    wire  [15:0] dac_i;
    wire  [15:0] dac_q;
    wire         dac_strobe;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = 16'd0;
    wire  [15:0] scan_out;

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
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    string test_name;
    int errors = 0;
    int checks = 0;

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 60)
                $display("check failed at %0.3f us (epoch %0d frame %0d cycle %0d): %s", $realtime / 1000.0, epoch, cur_frame, cur_fc, message);
        end
    endtask

    function automatic int unsigned hash32(input int unsigned value);
        int unsigned x;
        x = value;
        x = x ^ (x >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    // uniform in [-amplitude, amplitude]
    function automatic int spread(input int unsigned key, input int amplitude);
        int unsigned h;
        h = hash32(key);
        return int'(h % (2 * amplitude + 1)) - amplitude;
    endfunction

    function automatic int clamp(input longint value, input int low, input int high);
        if (value < low)
            return low;
        if (value > high)
            return high;
        return int'(value);
    endfunction

    // clocks
    real period_ns = 11.997;
    real smp_high_ns;
    real smp_low_ns;
    longint smp_edge = 0;
    longint stl_edge = 0;
    longint ring_edge = 0;
    realtime stl_edge_time = 0.0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 11.997;
        smp_high_ns = $floor(period_ns * 500.0) / 1000.0;
        smp_low_ns = period_ns - smp_high_ns;
        forever begin
            #(smp_low_ns);
            smp_edge = smp_edge + 1;
            clk_smp = 1'b1;
            clk_adc = ~clk_adc;
            #(smp_high_ns);
            clk_smp = 1'b0;
        end
    end

    // clk_stl and clk_ring start at unrelated phases
    initial begin
        #(3.718);
        forever begin
            stl_edge = stl_edge + 1;
            stl_edge_time = $realtime;
            clk_stl = 1'b1;
            #(8.0);
            clk_stl = 1'b0;
            #(8.0);
        end
    end

    initial begin
        #(1.414);
        forever begin
            ring_edge = ring_edge + 1;
            clk_ring = 1'b1;
            #(20.0);
            clk_ring = 1'b0;
            #(20.0);
        end
    end

    // frame tracking and DAC monitor
    bit     dac_monitor_on = 1'b0;
    bit     frames_on = 1'b0;
    longint frame0_edge = 0;
    int     epoch = 0;
    int     cur_frame = 0;
    int     cur_fc = 0;
    longint strobe_count = 0;
    longint first_strobe_edge = 0;
    longint last_strobe_edge = 0;
    int     strobe_interval_errors = 0;
    logic [15:0] prev_dac_i = 16'd0;
    logic [15:0] prev_dac_q = 16'd0;
    int tx2_i [MAXF];
    int tx2_q [MAXF];
    int tx58_i [MAXF];
    int tx58_q [MAXF];
    longint tx_i_hist [4] = '{default: 0};
    longint tx_q_hist [4] = '{default: 0};
    longint echo_i = 0;
    longint echo_q = 0;
    longint echo_previous_i = 0;
    longint echo_previous_q = 0;
    int echo_ramp = 28;

    // the echo moves from one DAC sample to the next over one slot of ADC samples
    function automatic longint ramped(input longint previous, input longint target, input int step);
        if (step >= 28)
            return target;
        return previous + (((target - previous) * step * 2341) >>> 16);
    endfunction
    longint echo_tap_i [3] = '{6554, -2621, 983};
    longint echo_tap_q [3] = '{1638, 3932, -655};

    always @(negedge clk_smp) begin : dac_monitor
        int rel;
        int expect_strobe;
        if (!dac_monitor_on) begin
            frames_on = 1'b0;
        end else if (!rst_smp_n) begin
            frames_on = 1'b0;
            check(dac_strobe === 1'b0 && dac_i === 16'd0 && dac_q === 16'd0, "DAC idle while rst_smp_n is asserted");
        end else if (!frames_on) begin
            if (dac_strobe === 1'b1) begin
                frames_on = 1'b1;
                frame0_edge = smp_edge - 2;
                epoch = epoch + 1;
                cur_frame = 0;
                for (int f = 0; f < MAXF; f++) begin
                    tx2_i[f] = 0;
                    tx2_q[f] = 0;
                    tx58_i[f] = 0;
                    tx58_q[f] = 0;
                end
                $display("epoch %0d: frame cycle 0 at clk_smp edge %0d (%0t ns)", epoch, frame0_edge, $time);
                check(frame0_edge % 2 == 1, "frame cycle 0 starts on a clk_smp edge with a rising clk_adc edge");
            end else begin
                check(dac_strobe === 1'b0 && dac_i === 16'd0 && dac_q === 16'd0, "DAC idle before the first frame");
            end
        end
        if (frames_on) begin
            rel = int'(smp_edge - frame0_edge);
            cur_frame = rel / FRAME;
            cur_fc = rel % FRAME;
            expect_strobe = (cur_fc == 2 || cur_fc == 58);
            if (dac_strobe !== 1'(expect_strobe)) begin
                strobe_interval_errors++;
                check(1'b0, $sformatf("dac_strobe %b in frame cycle %0d", dac_strobe, cur_fc));
            end
            if (dac_strobe !== 1'b1) begin
                check(dac_i === prev_dac_i && dac_q === prev_dac_q, "dac_i and dac_q change only with dac_strobe");
            end else begin
                check(!$isunknown({dac_i, dac_q}), "DAC sample is known");
                if (strobe_count > 0 && smp_edge - last_strobe_edge != SLOT && epoch == 1)
                    strobe_interval_errors++;
                if (strobe_count == 0)
                    first_strobe_edge = smp_edge;
                if (epoch == 1) begin
                    strobe_count++;
                    last_strobe_edge = smp_edge;
                end
                if (cur_frame < MAXF) begin
                    if (cur_fc == 2) begin
                        tx2_i[cur_frame] = int'($signed(dac_i));
                        tx2_q[cur_frame] = int'($signed(dac_q));
                    end else begin
                        tx58_i[cur_frame] = int'($signed(dac_i));
                        tx58_q[cur_frame] = int'($signed(dac_q));
                    end
                end
                for (int k = 3; k > 0; k--) begin
                    tx_i_hist[k] = tx_i_hist[k - 1];
                    tx_q_hist[k] = tx_q_hist[k - 1];
                end
                tx_i_hist[0] = longint'($signed(dac_i));
                tx_q_hist[0] = longint'($signed(dac_q));
                echo_previous_i = ramped(echo_previous_i, echo_i, echo_ramp);
                echo_previous_q = ramped(echo_previous_q, echo_q, echo_ramp);
                echo_ramp = 0;
                echo_i = 0;
                echo_q = 0;
                for (int k = 0; k < 3; k++) begin
                    echo_i += echo_tap_i[k] * tx_i_hist[k] - echo_tap_q[k] * tx_q_hist[k];
                    echo_q += echo_tap_i[k] * tx_q_hist[k] + echo_tap_q[k] * tx_i_hist[k];
                end
                echo_i = echo_i >>> 15;
                echo_q = echo_q >>> 15;
            end
        end
        prev_dac_i = dac_i;
        prev_dac_q = dac_q;
    end

    task automatic wait_frame(input int frame, input int cycle = 0);
        while (!(frames_on && (cur_frame > frame || (cur_frame == frame && cur_fc >= cycle))))
            @(negedge clk_smp);
    endtask

    task automatic wait_frames_on();
        while (!frames_on)
            @(negedge clk_smp);
    endtask

    // ADC source: echo of the DAC output and a frame-aligned test signal, both moved to fs/4
    bit adc_echo = 1'b0;
    int adc_noise = 0;
    int adc_signal = 0;
    int signal_amplitude = 2000;
    int signal_seed = 1;

    function automatic void cp_sample(input int n, output int value_i, output int value_q);
        int position;
        int source;
        position = n % 2160;
        source = position;
        if (position >= 2048)
            source = position - 2048;
        else if (position >= 1500 && position < 1612)
            source = position - 1024;
        value_i = spread(32'(signal_seed * 7919 + source * 2), signal_amplitude);
        value_q = spread(32'(signal_seed * 7919 + source * 2 + 1), signal_amplitude);
    endfunction

    always @(posedge clk_adc) begin : adc_source
        longint t;
        longint value;
        int base_i;
        int base_q;
        int frame;
        base_i = 0;
        base_q = 0;
        t = 0;
        if (frames_on)
            t = (smp_edge - frame0_edge) / 2;
        if (echo_ramp < 28)
            echo_ramp++;
        if (adc_echo) begin
            base_i += int'(ramped(echo_previous_i, echo_i, echo_ramp));
            base_q += int'(ramped(echo_previous_q, echo_q, echo_ramp));
        end
        if (frames_on && adc_signal != 0) begin
            frame = int'(t / 56);
            if (frame >= 1) begin
                int signal_i;
                int signal_q;
                if (adc_signal == 1) begin
                    cp_sample(frame, signal_i, signal_q);
                end else begin
                    signal_i = spread(32'(signal_seed * 1000003 + (t / 28) * 2), signal_amplitude);
                    signal_q = spread(32'(signal_seed * 1000003 + (t / 28) * 2 + 1), signal_amplitude);
                end
                base_i += signal_i;
                base_q += signal_q;
            end
        end
        case (t % 4)
            0: value = base_i;
            1: value = -base_q;
            2: value = -base_i;
            default: value = base_q;
        endcase
        value = value >>> 2;
        if (adc_noise > 0 && frames_on)
            value += spread(32'(t) ^ 32'h5a5a1234, adc_noise);
        adc_data <= 14'(clamp(value, -8192, 8191));
    end

    // STL source
    localparam int STL_OFF = 0;
    localparam int STL_PACED = 1;
    localparam int STL_BURST = 2;
    localparam int STL_EDGE = 3;
    localparam real STL_PERIOD_NS = 16.0;
    localparam real FIFO_LEAD_CYCLES = 8.0;
    int stl_mode = STL_OFF;
    int paced_low = 20;
    int paced_high = 70;
    int paced_accept_limit = FRAME - 11;
    int content = 0;
    int seq_next = 100;
    bit seq_jump_request = 1'b0;
    int seq_skip_request = 0;
    int stl_accepted = 0;
    int stl_target = -1;
    int stl_pushed_frame = -1;
    int stl_late = 0;
    longint stl_last_accept_edge = 0;
    int edge_words = 0;
    real edge_lead_least = 1.0e9;
    real edge_lead_most = 0.0;
    int impulse_comp [MAXF];
    int impulse_ofdm_i [MAXF];
    int impulse_ofdm_q [MAXF];
    bit impulse_on [MAXF];

    function automatic logic [47:0] word_content(input int key);
        int composite;
        int ofdm_i;
        int ofdm_q;
        composite = 0;
        ofdm_i = 0;
        ofdm_q = 0;
        if (content == 1) begin
            composite = spread(32'(key * 3 + 11), 9000);
            ofdm_i = spread(32'(key * 3 + 12), 14000);
            ofdm_q = spread(32'(key * 3 + 13), 14000);
        end else if (content == 2 && key >= 0 && key < MAXF && impulse_on[key]) begin
            composite = impulse_comp[key];
            ofdm_i = impulse_ofdm_i[key];
            ofdm_q = impulse_ofdm_q[key];
        end else if (content == 3) begin
            ofdm_i = ((key % 64) - 32) * 512;
            ofdm_q = 4096;
        end
        return {16'(composite), 16'(ofdm_i), 16'(ofdm_q)};
    endfunction

    // time of the clk_smp edge that starts frame cycle 0 of a frame
    function automatic real frame_start_ns(input int frame);
        return smp_low_ns + real'(frame0_edge + longint'(frame) * FRAME - 1) * period_ns;
    endfunction

    logic [63:0] source_data = 64'd0;
    logic        source_valid = 1'b0;

    always @(posedge clk_stl) begin : stl_source
        bit busy;
        busy = (stl_valid === 1'b1);
        if (stl_valid === 1'b1 && stl_ready === 1'b1) begin
            busy = 1'b0;
            stl_accepted++;
            stl_last_accept_edge = smp_edge;
            check(rst_stl_n === 1'b1, "no STL transfer while rst_stl_n is asserted");
            if (stl_mode == STL_PACED) begin
                if (!(frames_on && cur_frame + 1 == stl_target && cur_fc <= paced_accept_limit)) begin
                    stl_late++;
                    $display("STL word for frame %0d accepted in frame %0d cycle %0d", stl_target, cur_frame, cur_fc);
                end
            end
            if (stl_mode == STL_EDGE) begin
                real lead;
                lead = (frame_start_ns(stl_target) - $realtime) / period_ns;
                edge_words++;
                if (lead < edge_lead_least)
                    edge_lead_least = lead;
                if (lead > edge_lead_most)
                    edge_lead_most = lead;
                if (lead < FIFO_LEAD_CYCLES) begin
                    stl_late++;
                    $display("STL word for frame %0d accepted %0.3f cycles before its frame cycle 0", stl_target, lead);
                end
            end
        end
        if (busy && seq_jump_request) begin
            seq_jump_request = 1'b0;
            seq_next = seq_next + 1000;
            source_data[15:0] <= 16'(seq_next);
            seq_next++;
        end
        if (!busy) begin
            if (seq_jump_request) begin
                seq_jump_request = 1'b0;
                seq_next = seq_next + 1000;
            end
            if (stl_mode == STL_PACED && frames_on && cur_fc >= paced_low && cur_fc <= paced_high && stl_pushed_frame != cur_frame + 1) begin
                if (seq_skip_request > 0) begin
                    seq_skip_request--;
                    seq_next++;
                end
                stl_target = cur_frame + 1;
                stl_pushed_frame = cur_frame + 1;
                source_data <= {word_content(stl_target), 16'(seq_next)};
                source_valid <= 1'b1;
                seq_next++;
            end else if (stl_mode == STL_EDGE && frames_on && stl_pushed_frame != cur_frame + 1
                         && frame_start_ns(cur_frame + 1) - ($realtime + STL_PERIOD_NS) >= FIFO_LEAD_CYCLES * period_ns
                         && frame_start_ns(cur_frame + 1) - ($realtime + 2.0 * STL_PERIOD_NS) < FIFO_LEAD_CYCLES * period_ns) begin
                // transferred on the next clk_stl edge, the last one at least 8 cycles before frame cycle 0
                stl_target = cur_frame + 1;
                stl_pushed_frame = cur_frame + 1;
                source_data <= {word_content(stl_target), 16'(seq_next)};
                source_valid <= 1'b1;
                seq_next++;
            end else if (stl_mode == STL_BURST) begin
                if (seq_skip_request > 0) begin
                    seq_skip_request--;
                    seq_next++;
                end
                source_data <= {word_content(seq_next), 16'(seq_next)};
                source_valid <= 1'b1;
                seq_next++;
            end else begin
                source_valid <= 1'b0;
            end
        end
    end

    // The receiver's outputs arrive 8.8 ns after its clk_stl edge, past the falling edge, as the
    // specification's STL input delay allows. A word register clocked on the wrong edge then takes the previous word.
    localparam real STL_INPUT_DELAY = 8.8;

    always @(posedge clk_stl) begin : stl_launch
        #(STL_INPUT_DELAY);
        stl_data = source_data;
        stl_valid = source_valid;
    end

    // stl_ready rules
    int smp_reset_stl_edges = 0;
    int stl_release_edges = 0;
    realtime stl_reset_fall_time = -1.0;
    bit stl_monitor_on = 1'b0;

    always @(posedge clk_stl) begin : stl_reset_monitor
        if (stl_monitor_on) begin
            if (rst_stl_n !== 1'b1)
                check(stl_ready === 1'b0, "stl_ready low while rst_stl_n is asserted");
            if (rst_smp_n !== 1'b1)
                smp_reset_stl_edges++;
            else
                smp_reset_stl_edges = 0;
            if (smp_reset_stl_edges > 4)
                check(stl_ready === 1'b0, "stl_ready low from the fourth clk_stl edge of rst_smp_n");
            check(!$isunknown(stl_ready), "stl_ready is known");
        end
    end

    always @(stl_ready) begin : stl_ready_edges
        if (stl_monitor_on && $realtime != stl_edge_time && $realtime != stl_reset_fall_time)
            check(1'b0, "stl_ready changes only on a clk_stl edge");
    end

    // register ring: driver, forwarding monitor and frame bookkeeping
    localparam int RING_FRAMES = 4096;
    int unsigned ring_queue [$];
    int unsigned ring_in_tag = 0;
    bit ring_hist_valid [64];
    logic [7:0] ring_hist_data [64];
    int unsigned ring_hist_tag [64];
    longint ring_reset_assert_edge = -100;
    longint ring_reset_release_edge = -100;
    int ring_release_slack = 3;
    int ring_next_id = 1;
    bit ring_check_on = 1'b0;
    int ring_forward_errors = 0;
    bit [4:0]  frame_node [RING_FRAMES];
    bit        frame_write [RING_FRAMES];
    bit [7:0]  frame_addr [RING_FRAMES];
    bit [31:0] frame_data [RING_FRAMES];
    bit [7:0]  frame_out_header [RING_FRAMES];
    bit [31:0] frame_out_data [RING_FRAMES];
    int        frame_out_bytes [RING_FRAMES];
    bit        frame_returned [RING_FRAMES];
    longint    frame_header_edge [RING_FRAMES];

    task automatic ring_queue_frame(input bit [4:0] node, input bit write, input bit [7:0] address, input bit [31:0] data,
                                    input int length, output int id);
        bit [7:0] bytes [8];
        id = ring_next_id;
        ring_next_id = (ring_next_id % (RING_FRAMES - 1)) + 1;
        frame_node[id] = node;
        frame_write[id] = write;
        frame_addr[id] = address;
        frame_data[id] = data;
        frame_out_header[id] = 8'd0;
        frame_out_data[id] = 32'd0;
        frame_out_bytes[id] = 0;
        frame_returned[id] = 1'b0;
        frame_header_edge[id] = -1;
        bytes[0] = {node, write, 2'b00};
        bytes[1] = address;
        bytes[2] = data[31:24];
        bytes[3] = data[23:16];
        bytes[4] = data[15:8];
        bytes[5] = data[7:0];
        bytes[6] = ~data[7:0];
        bytes[7] = data[15:8];
        for (int k = 0; k < length; k++)
            ring_queue.push_back({1'b1, 20'(id), 3'(k), bytes[k]});
        ring_queue.push_back(32'd0);
    endtask

    task automatic ring_queue_idle(input int cycles);
        for (int k = 0; k < cycles; k++)
            ring_queue.push_back(32'd0);
    endtask

    function automatic bit ring_exempt(input longint in_edge);
        return in_edge >= ring_reset_assert_edge - 17 && in_edge <= ring_reset_release_edge + ring_release_slack;
    endfunction

    always @(posedge clk_ring) begin : ring_driver
        int slot;
        int past;
        int unsigned entry;
        int id;
        int position;
        slot = int'(ring_edge % 64);
        past = int'((ring_edge + 48) % 64);
        ring_hist_valid[slot] = (ring_in_valid === 1'b1);
        ring_hist_data[slot] = ring_in_data;
        ring_hist_tag[slot] = ring_in_tag;
        if (ring_in_valid === 1'b1 && ring_in_tag[10:8] == 3'd0 && ring_in_tag[30:11] != 0)
            frame_header_edge[ring_in_tag[30:11]] = ring_edge;

        if (ring_check_on && ring_edge > 20) begin
            if (rst_ring_n !== 1'b1) begin
                check(ring_out_valid === 1'b0, "ring_out_valid low while rst_ring_n is asserted");
            end else begin
                if (!ring_exempt(ring_edge - 16))
                    check(ring_out_valid === ring_hist_valid[past], "ring_out_valid follows ring_in_valid 16 cycles later");
                if (ring_out_valid === 1'b1) begin
                    if (!ring_hist_valid[past]) begin
                        ring_forward_errors++;
                        check(1'b0, "ring byte out with no byte in 16 cycles earlier");
                    end else begin
                        id = int'(ring_hist_tag[past][30:11]);
                        position = int'(ring_hist_tag[past][10:8]);
                        if (id == 0 || frame_node[id] != 5'(NODE)) begin
                            if (ring_out_data !== ring_hist_data[past]) begin
                                ring_forward_errors++;
                                check(1'b0, $sformatf("byte %0d of a frame for node %0d changed from %02h to %02h", position, frame_node[id], ring_hist_data[past], ring_out_data));
                            end
                        end else if (position == 0) begin
                            check(ring_out_data[7:2] === ring_hist_data[past][7:2], "node and write bits of a node 5 header pass unchanged");
                        end else if (position == 1 || frame_write[id]) begin
                            check(ring_out_data === ring_hist_data[past], "address and write data of a node 5 frame pass unchanged");
                        end
                        if (id != 0) begin
                            if (position == 0)
                                frame_out_header[id] = ring_out_data;
                            else if (position >= 2 && position <= 5)
                                frame_out_data[id][8 * (5 - position) +: 8] = ring_out_data;
                            frame_out_bytes[id]++;
                            if (position == 5) begin
                                frame_returned[id] = 1'b1;
                                if (frame_node[id] == 5'(NODE) && frame_out_header[id][1:0] == 2'b00 && frame_out_bytes[id] == 6)
                                    check(frame_out_data[id] == frame_data[id], "a frame for node 5 that was not served leaves unchanged");
                            end
                        end
                    end
                end
            end
        end

        if (ring_queue.size() > 0) begin
            entry = ring_queue.pop_front();
            ring_in_valid <= entry[31];
            ring_in_data <= entry[31] ? entry[7:0] : 8'd0;
            ring_in_tag <= entry;
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data <= 8'd0;
            ring_in_tag <= 32'd0;
        end
    end

    task automatic ring_wait(input int id, output bit returned);
        int waited;
        waited = 0;
        returned = 1'b0;
        while (!frame_returned[id] && waited < 400) begin
            @(posedge clk_ring);
            waited++;
        end
        returned = frame_returned[id];
        @(posedge clk_ring);
    endtask

    task automatic ring_access(input bit [4:0] node, input bit write, input bit [7:0] address, input bit [31:0] data,
                               output bit ack, output bit error_bit, output bit [31:0] read_data);
        int id;
        bit returned;
        ring_queue_frame(node, write, address, data, 6, id);
        ring_wait(id, returned);
        check(returned, $sformatf("ring frame to address %02h returned", address));
        ack = frame_out_header[id][1];
        error_bit = frame_out_header[id][0];
        read_data = frame_out_data[id];
        if (error_bit)
            check(ack, "the error bit comes only with the acknowledge bit");
    endtask

    task automatic reg_write(input bit [7:0] address, input bit [31:0] data);
        bit ack;
        bit error_bit;
        bit [31:0] read_data;
        ring_access(5'(NODE), 1'b1, address, data, ack, error_bit, read_data);
        check(ack && !error_bit, $sformatf("write of %08h to register %02h acknowledged without error", data, address));
    endtask

    task automatic reg_read(input bit [7:0] address, output bit [31:0] data);
        bit ack;
        bit error_bit;
        ring_access(5'(NODE), 1'b0, address, 32'h0, ack, error_bit, data);
        check(ack && !error_bit, $sformatf("read of register %02h acknowledged without error", address));
    endtask

    task automatic reg_expect(input bit [7:0] address, input bit [31:0] expected, input string name);
        bit [31:0] value;
        reg_read(address, value);
        check(value === expected, $sformatf("%s reads %08h, expected %08h", name, value, expected));
    endtask

    // time-stamped reads give the CYCLE_COUNT window in which the clk_smp side can have performed them
    task automatic reg_read_timed(input bit [7:0] address, output bit [31:0] data, output longint first_cycle, output longint last_cycle);
        bit ack;
        bit error_bit;
        int id;
        bit returned;
        ring_queue_frame(5'(NODE), 1'b0, address, 32'h0, 6, id);
        while (frame_header_edge[id] < 0)
            @(posedge clk_ring);
        first_cycle = smp_edge - frame0_edge;
        while (frame_out_bytes[id] == 0)
            @(posedge clk_ring);
        last_cycle = smp_edge - frame0_edge;
        ring_wait(id, returned);
        check(returned && frame_out_header[id][1] && !frame_out_header[id][0], $sformatf("timed read of register %02h acknowledged", address));
        data = frame_out_data[id];
    endtask

    // resets
    task automatic pulse_reset_smp(input real hold_ns, input real after_adc_edge_ns);
        #(2.3);
        rst_smp_n = 1'b0;
        #(hold_ns);
        @(posedge clk_adc);
        #(after_adc_edge_ns);
        rst_smp_n = 1'b1;
    endtask

    // The clocks run with the resets released for a while first. Every reset synchronizer output then
    // falls when the resets are asserted, so registers on gated clocks also see their reset.
    task automatic bring_up();
        #(120.0);
        dac_monitor_on = 1'b1;
        rst_smp_n = 1'b0;
        rst_adc_n = 1'b0;
        rst_stl_n = 1'b0;
        rst_ring_n = 1'b0;
        #(50.3);
        rst_adc_n = 1'b1;
        #(40.1);
        rst_ring_n = 1'b1;
        ring_reset_release_edge = ring_edge + 1;
        #(33.3);
        rst_stl_n = 1'b1;
        @(posedge clk_adc);
        #(period_ns * 0.5);
        rst_smp_n = 1'b1;
        stl_monitor_on = 1'b1;
        ring_check_on = 1'b1;
        wait_frames_on();
    endtask

    task automatic finish_run();
        longint cycles;
        cycles = smp_edge;
        $display("FIGURE cycles %0d", cycles);
        $display("%0d checks, %0d failed", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // watchdog
    real watchdog_us = 4000.0;
    initial begin
        forever begin
            #(1000.0);
            if ($realtime / 1000.0 > watchdog_us) begin
                check(1'b0, "watchdog expired");
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // expected values from tests/gen_top_cases.py
    logic [63:0] expected_dac [MAXF];
    logic [63:0] expected_power [MAXF];
    int expected_frames = 0;

    // the simulation is two-state, so a value that no case file holds marks the entries not read
    localparam logic [63:0] UNREAD = 64'h5A5A_A5A5_5A5A_A5A5;

    function automatic bit file_present(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_expected(input string name, input bit with_power);
        string path;
        for (int f = 0; f < MAXF; f++) begin
            expected_dac[f] = UNREAD;
            expected_power[f] = UNREAD;
        end
        path = {"tests/cases/top/", name, "_dac.hex"};
        check(file_present(path), {"case file ", path, " present"});
        $readmemh(path, expected_dac);
        expected_frames = 0;
        while (expected_frames < MAXF && expected_dac[expected_frames] !== UNREAD)
            expected_frames++;
        check(expected_frames > 100, {"expected DAC samples read from ", path});
        if (with_power) begin
            path = {"tests/cases/top/", name, "_power.hex"};
            check(file_present(path), {"case file ", path, " present"});
            $readmemh(path, expected_power);
            check(expected_power[expected_frames - 1] !== UNREAD, {"expected ERROR_POWER read from ", path});
            $display("uncancelled ERROR_POWER of the model in frame 456: %0d", expected_power[456][63:32]);
        end
    endtask

    task automatic compare_dac(input int last_frame, input string label);
        int mismatches;
        int first_bad;
        mismatches = 0;
        first_bad = -1;
        for (int f = 0; f <= last_frame && f < expected_frames; f++) begin
            logic [63:0] seen;
            seen = {16'(tx2_i[f]), 16'(tx2_q[f]), 16'(tx58_i[f]), 16'(tx58_q[f])};
            if (seen !== expected_dac[f]) begin
                mismatches++;
                if (first_bad < 0) begin
                    first_bad = f;
                    $display("%s: frame %0d DAC %016h, model %016h", label, f, seen, expected_dac[f]);
                end
            end
        end
        $display("%s: DAC samples of frames 0 to %0d compared with the model, %0d frames differ", label, last_frame, mismatches);
        check(mismatches == 0, {label, ": DAC output equals the transmit model"});
    endtask

    // the read may be performed in any cycle of its window, so any value in force then is accepted
    task automatic compare_error_power(input string label);
        bit [31:0] data;
        longint first_cycle;
        longint last_cycle;
        int first;
        int last;
        bit match;
        reg_read_timed(REG_ERROR_POWER, data, first_cycle, last_cycle);
        first = int'(first_cycle / FRAME) - 1;
        last = int'(last_cycle / FRAME);
        match = 1'b0;
        for (int f = first; f <= last; f++)
            if (f >= 0 && f < expected_frames && expected_power[f][31:0] === data)
                match = 1'b1;
        $display("%s: ERROR_POWER %0d in frames %0d to %0d, model %0d to %0d", label, data, first, last,
                 expected_power[first < 0 ? 0 : first][31:0], expected_power[last][31:0]);
        check(match, {label, ": ERROR_POWER equals the model"});
    endtask

    // shared steps of the runs
    task automatic wait_ring_edge(input longint target_edge);
        while (ring_edge < target_edge)
            @(posedge clk_ring);
    endtask

    task automatic configure_transmit(input int delay, input int deviation, input int injection, input int fm_level);
        if (delay != 16) begin
            reg_write(REG_DELAY_FM, 32'(delay));
            reg_write(REG_DELAY_OFDM, 32'(delay));
        end
        reg_write(REG_DEVIATION, 32'(deviation));
        reg_write(REG_INJECTION, 32'(injection));
        if (fm_level != 32'h4000)
            reg_write(REG_FM_LEVEL, 32'(fm_level));
    endtask

    function automatic int frames_started(input longint cycle);
        return int'(cycle / FRAME) + 1;
    endfunction

    // paced traffic leaves frame 0 empty, so the underflow count after a paced start is exactly 1
    task automatic check_stream_counters(input int expected_underflows, input string when);
        reg_expect(REG_UNDERFLOW, 32'(expected_underflows), {"UNDERFLOW_COUNT ", when});
        reg_expect(REG_SEQUENCE, 32'd0, {"SEQUENCE_ERRORS ", when});
        check(stl_late == 0, $sformatf("%0d paced STL words missed their frame", stl_late));
    endtask

    task automatic read_error_power(output int value);
        bit [31:0] data;
        reg_read(REG_ERROR_POWER, data);
        value = int'(data);
    endtask

    // the ERROR_POWER of the block that completes after the given frame
    task automatic error_power_after(input int frame, output int value);
        wait_frame(frame + 140);
        read_error_power(value);
    endtask

    task automatic set_watchdog(input real microseconds);
        watchdog_us = $realtime / 1000.0 + microseconds;
    endtask

    // workload: sustained FM and OFDM, canceller adapting, correlator running
    task automatic test_workload();
        bit [31:0] rx_first;
        bit [31:0] rx_last;
        bit [31:0] status;
        longint first_low;
        longint first_high;
        longint last_low;
        longint last_high;
        longint cycles;
        longint samples;
        int tx_cycles;
        int rx_cycles;
        int power_early;
        int power_late;
        set_watchdog(800.0);
        content = 1;
        stl_mode = STL_PACED;
        adc_echo = 1'b1;
        adc_noise = 2;
        adc_signal = 1;
        signal_amplitude = 200;
        load_expected("workload", 1'b0);
        bring_up();
        // full-scale deviation, so the carrier phase passes through all four quadrants
        configure_transmit(16, 32'hFFFF, 32'h7FFF, 32'h1000);
        reg_write(REG_STEP, 32'd2);
        reg_write(REG_CONTROL, TX_ENABLE | CORR_ENABLE);
        error_power_after(40, power_early);
        reg_write(REG_CONTROL, TX_ENABLE | ADAPT_ENABLE | CORR_ENABLE);
        reg_read_timed(REG_RX_COUNT, rx_first, first_low, first_high);
        wait_frame(450);
        reg_read_timed(REG_RX_COUNT, rx_last, last_low, last_high);
        read_error_power(power_late);
        samples = longint'(rx_last - rx_first);
        cycles = ((last_low + last_high) - (first_low + first_high)) / 2;
        check(samples > 0, "RX_COUNT advances");
        if (samples > 0) begin
            check(samples * SLOT >= last_low - first_high - SLOT && samples * SLOT <= last_high - first_low + SLOT,
                  $sformatf("RX_COUNT advanced %0d in %0d to %0d cycles", samples, last_low - first_high, last_high - first_low));
            rx_cycles = int'((cycles + samples / 2) / samples);
        end else begin
            rx_cycles = 0;
        end
        check(strobe_interval_errors == 0 && strobe_count > 2, "every DAC strobe 56 cycles after the previous one");
        tx_cycles = int'((last_strobe_edge - first_strobe_edge + (strobe_count - 1) / 2) / (strobe_count - 1));
        $display("FIGURE tx_cycles_per_sample %0d", tx_cycles);
        $display("FIGURE rx_cycles_per_sample %0d", rx_cycles);
        $display("DAC strobes %0d, RX_COUNT %0d samples in %0d cycles", strobe_count, samples, cycles);
        $display("ERROR_POWER %0d without adaptation, %0d at frame 450", power_early, power_late);
        check(power_late * 2 < power_early, "the canceller reduces ERROR_POWER under the workload");
        reg_read(REG_STATUS, status);
        check(status[2:0] == 3'b100, $sformatf("STATUS %08h: unmuted with a valid receive sample", status));
        check_stream_counters(1, "under paced traffic");
        compare_dac(450, "workload");
    endtask

    // clipping: carrier and OFDM above full scale, so both DAC samples reach both limits
    task automatic test_clipping();
        int clipped [4][2];
        int values [4];
        set_watchdog(600.0);
        content = 1;
        stl_mode = STL_PACED;
        load_expected("clipping", 1'b0);
        bring_up();
        configure_transmit(16, 32'hFFFF, 32'hFFFF, 32'hC000);
        check(cur_frame < 30, "transmit set up before the lines unmute");
        wait_frame(181);
        for (int k = 0; k < 4; k++) begin
            clipped[k][0] = 0;
            clipped[k][1] = 0;
        end
        for (int f = 0; f <= 180; f++) begin
            values = '{tx2_i[f], tx2_q[f], tx58_i[f], tx58_q[f]};
            for (int k = 0; k < 4; k++) begin
                if (values[k] == 32767)
                    clipped[k][0]++;
                if (values[k] == -32768)
                    clipped[k][1]++;
            end
        end
        $display("samples at 32767 and -32768: I %0d %0d, Q %0d %0d in frame cycle 2, I %0d %0d, Q %0d %0d in frame cycle 58",
                 clipped[0][0], clipped[0][1], clipped[1][0], clipped[1][1], clipped[2][0], clipped[2][1], clipped[3][0], clipped[3][1]);
        for (int k = 0; k < 4; k++)
            check(clipped[k][0] > 0 && clipped[k][1] > 0, $sformatf("DAC sample %0d of the frame reaches both limits", k));
        compare_dac(180, "clipping");
        check_stream_counters(1, "at full scale");
    endtask

    // impulses: one table of studio words, checked at whatever delay is programmed
    int impulse_kind [MAXF];

    task automatic add_impulse(input int frame, input int kind);
        impulse_on[frame] = 1'b1;
        impulse_kind[frame] = kind;
        if (kind == 0) begin
            impulse_comp[frame] = 16'sh2000;
            impulse_ofdm_i[frame] = 0;
            impulse_ofdm_q[frame] = 0;
        end else begin
            impulse_comp[frame] = 0;
            impulse_ofdm_i[frame] = 16'sh3000;
            impulse_ofdm_q[frame] = -16'sh1800;
        end
    endtask

    // OFDM impulses on an even and an odd frame, then composite steps on an even and an odd frame
    task automatic add_impulse_set(input int first);
        add_impulse(first, 1);
        add_impulse(first + 37, 1);
        add_impulse(first + 80, 0);
        add_impulse(first + 85, 0);
    endtask

    task automatic clear_impulses();
        for (int f = 0; f < MAXF; f++) begin
            impulse_on[f] = 1'b0;
            impulse_kind[f] = -1;
        end
    endtask

    // a composite impulse steps the carrier phase from its centre frame on, an OFDM impulse moves one centre sample
    task automatic check_impulses(input int first_frame, input int last_frame, input int delay, input string label);
        bit expect_change [MAXF];
        int centre;
        int found;
        int magnitude;
        int peak;
        for (int f = 0; f < MAXF; f++)
            expect_change[f] = 1'b0;
        for (int k = 0; k < MAXF; k++) begin
            if (impulse_on[k] && impulse_kind[k] >= 0) begin
                centre = k + delay;
                if (centre >= first_frame && centre <= last_frame) begin
                    expect_change[centre] = 1'b1;
                    if (impulse_kind[k] == 1)
                        expect_change[centre + 1] = 1'b1;
                end
            end
        end
        found = 0;
        for (int f = first_frame; f <= last_frame; f++) begin
            bit changed;
            changed = (tx2_i[f] != tx2_i[f - 1]) || (tx2_q[f] != tx2_q[f - 1]);
            if (changed != expect_change[f]) begin
                check(1'b0, $sformatf("%s: centre sample of frame %0d %s", label, f, changed ? "changed with no impulse due" : "did not change on its impulse"));
            end
            if (changed && expect_change[f])
                found++;
        end
        for (int k = 0; k < MAXF; k++) begin
            if (impulse_on[k] && impulse_kind[k] >= 0) begin
                centre = k + delay;
                if (centre >= first_frame && centre <= last_frame) begin
                    $display("%s: %s impulse of frame %0d (%s) at its centre in frame %0d, latency %0d cycles",
                             label, impulse_kind[k] == 0 ? "composite" : "OFDM", k, (k % 2 == 0) ? "even" : "odd", centre,
                             (centre - k) * FRAME);
                    if (impulse_kind[k] == 1) begin
                        peak = abs_sum(tx2_i[centre] - tx2_i[centre - 20], tx2_q[centre] - tx2_q[centre - 20]);
                        for (int f = centre - 14; f <= centre + 14; f++) begin
                            magnitude = abs_sum(tx58_i[f] - tx58_i[centre - 20], tx58_q[f] - tx58_q[centre - 20]);
                            check(magnitude < peak, $sformatf("%s: OFDM impulse peaks at its centre (frame %0d cycle 58 %0d, centre %0d)", label, f, magnitude, peak));
                            if (f != centre) begin
                                magnitude = abs_sum(tx2_i[f] - tx2_i[centre - 20], tx2_q[f] - tx2_q[centre - 20]);
                                check(magnitude < peak, $sformatf("%s: OFDM impulse peaks at its centre (frame %0d cycle 2)", label, f));
                            end
                        end
                    end
                end
            end
        end
        check(found > 0, {label, ": impulses seen"});
    endtask

    function automatic int abs_sum(input int a, input int b);
        return (a < 0 ? -a : a) + (b < 0 ? -b : b);
    endfunction

    // mute: the centre sample fed in the first unmuted frame reaches the DAC 13 frames later
    localparam int MUTE_MARGIN = 16;
    localparam int CENTRE_FRAMES = 13;

    function automatic bit frame_silent(input int frame);
        return tx2_i[frame] == 0 && tx2_q[frame] == 0 && tx58_i[frame] == 0 && tx58_q[frame] == 0;
    endfunction

    task automatic expect_muted(input bit [1:0] muted, input string when);
        bit [31:0] status;
        reg_read(REG_STATUS, status);
        check(status[1:0] == muted, $sformatf("STATUS %08h %s", status, when));
    endtask

    // DAC zero from first_silent while the line refills, first centre sample exactly when the delay is covered
    task automatic check_mute_window(input int first_silent, input int delay, input string label);
        int unmuted;
        int silent_errors;
        unmuted = delay + MUTE_MARGIN + CENTRE_FRAMES;
        silent_errors = 0;
        for (int f = first_silent; f <= delay + MUTE_MARGIN; f++)
            if (!frame_silent(f))
                silent_errors++;
        check(silent_errors == 0, $sformatf("%s: DAC zero in frames %0d to %0d (%0d frames not)", label, first_silent, delay + MUTE_MARGIN, silent_errors));
        check(tx2_i[unmuted - 1] == 0 && tx2_q[unmuted - 1] == 0 && (tx2_i[unmuted] != 0 || tx2_q[unmuted] != 0),
              $sformatf("%s: first centre sample after the mute in frame %0d", label, unmuted));
        $display("%s: DAC zero from frame %0d, first centre sample in frame %0d", label, first_silent, unmuted);
    endtask

    // correlator reference from tests/gen_top_cases.py: peak and its CYCLE_COUNT modulo one symbol
    localparam int SYMBOL_CYCLES = 2160 * FRAME;
    logic [31:0] expected_corr [2];

    task automatic wait_corr_valid(input int limit_frame, output bit valid);
        bit [31:0] status;
        valid = 1'b0;
        while (!valid && cur_frame < limit_frame) begin
            wait_frame(cur_frame + 20);
            reg_read(REG_STATUS, status);
            valid = status[3];
        end
    endtask

    int saved_tx_i [2][200];
    int saved_tx_q [2][200];
    int saved_power [2];

    // latency: impulses at delays 16, 300, 2047 and 1000, the mute after each raise, the correlator
    // rebuilt after a lag change, and the delay latency across rst_smp_n released on both clk_adc phases
    task automatic test_latency();
        bit valid;
        bit [31:0] status;
        bit [31:0] peak;
        bit [31:0] peak_time;
        int offset;
        set_watchdog(7500.0);
        for (int k = 0; k < 2; k++)
            expected_corr[k] = UNREAD[31:0];
        check(file_present("tests/cases/top/latency_corr.hex"), "case file tests/cases/top/latency_corr.hex present");
        $readmemh("tests/cases/top/latency_corr.hex", expected_corr);
        check(expected_corr[1] !== UNREAD[31:0], "expected correlator peak read from tests/cases/top/latency_corr.hex");
        clear_impulses();
        add_impulse_set(60);
        add_impulse_set(1230);
        content = 2;
        stl_mode = STL_PACED;
        adc_signal = 1;
        signal_amplitude = 12000;
        bring_up();
        configure_transmit(16, 32'h1000, 32'h4000, 32'h4000);
        reg_write(REG_CONTROL, TX_ENABLE | CORR_ENABLE);
        expect_muted(2'b11, "muted after rst_smp_n");

        wait_frame(170);
        expect_muted(2'b00, "unmuted at delay 16");
        check_mute_window(0, 16, "delay 16 after rst_smp_n");
        check_impulses(50, 165, 16, "delay 16");

        reg_write(REG_DELAY_FM, 32'd300);
        reg_write(REG_DELAY_OFDM, 32'd300);
        expect_muted(2'b11, "muted again after the delay is raised to 300");
        wait_frame(455);
        check_mute_window(195, 300, "delay 300");
        check_impulses(335, 450, 300, "delay 300");

        reg_write(REG_DELAY_FM, 32'd2047);
        reg_write(REG_DELAY_OFDM, 32'd2047);
        expect_muted(2'b11, "muted again after the delay is raised to 2047");
        wait_frame(1500);
        expect_muted(2'b11, "still muted in frame 1500");

        // the sum has taken products at lag 2048 for a few frames when the lag changes
        wait_frame(2070);
        reg_write(REG_CORR_LAG, 32'd1024);
        reg_read(REG_STATUS, status);
        check(status[3] == 1'b0, "corr_valid low after a lag change");
        wait_frame(2198);
        expect_muted(2'b00, "unmuted once 2063 frames are written");
        check_mute_window(480, 2047, "delay 2047");
        check_impulses(2085, 2196, 2047, "delay 2047");

        reg_write(REG_DELAY_FM, 32'd1000);
        reg_write(REG_DELAY_OFDM, 32'd1000);
        expect_muted(2'b00, "lowering the delay to 1000 keeps the lines unmuted");
        // a new delay reaches the centre tap 13 frames after it takes effect, so these centres start at 2230
        wait_frame(2325);
        check_impulses(2220, 2320, 1000, "delay 1000");
        for (int f = 2196; f <= 2320; f++)
            check(!frame_silent(f), $sformatf("carrier present in frame %0d after the delay is lowered", f));
        check_stream_counters(1, "after the delay steps");

        wait_frame(4300);
        wait_corr_valid(4500, valid);
        check(valid, "corr_valid once the sum at lag 1024 is rebuilt and a window completes");
        reg_read(REG_CORR_PEAK, peak);
        reg_read(REG_CORR_PEAK_TIME, peak_time);
        offset = int'(peak_time % SYMBOL_CYCLES);
        $display("lag 1024 after the change: CORR_PEAK %0d at CYCLE_COUNT %0d (%0d in its symbol), model %0d at %0d",
                 peak, peak_time, offset, expected_corr[0], expected_corr[1]);
        check(peak == expected_corr[0], "CORR_PEAK after the lag change equals the model");
        check(offset == int'(expected_corr[1]), "CORR_PEAK_TIME after the lag change at the model's position");
        check(offset / FRAME >= 1611 && offset / FRAME <= 1611 + 40, "peak at the end of the prefix copied 1024 samples back");

        // the count of frames written saturates at 4095, so the lines stay unmuted past it
        expect_muted(2'b00, $sformatf("unmuted in frame %0d", cur_frame));
        for (int f = 4000; f < cur_frame - 1; f++)
            check(!frame_silent(f), $sformatf("carrier present in frame %0d, past the saturation of the mute count", f));

        for (int phase = 0; phase < 2; phase++) begin
            wait_frame(cur_frame + 1, 37);
            pulse_reset_smp(3000.0, phase == 0 ? 0.5 * period_ns : 1.5 * period_ns);
            $display("rst_smp_n released with clk_adc %s", phase == 0 ? "high" : "low");
            wait_frames_on();
            stl_pushed_frame = -1;
            reg_expect(REG_DELAY_FM, 32'd16, "DELAY_FM after rst_smp_n");
            configure_transmit(16, 32'h1000, 32'h4000, 32'h4000);
            reg_write(REG_CONTROL, TX_ENABLE | CORR_ENABLE);
            wait_frame(170);
            check_mute_window(0, 16, $sformatf("delay 16 after release %0d", phase + 1));
            check_impulses(50, 165, 16, $sformatf("delay 16 after release %0d", phase + 1));
            read_error_power(saved_power[phase]);
            for (int f = 0; f < 200; f++) begin
                saved_tx_i[phase][f] = tx2_i[f];
                saved_tx_q[phase][f] = tx2_q[f];
            end
        end
        for (int f = 0; f < 170; f++)
            check(saved_tx_i[0][f] == saved_tx_i[1][f] && saved_tx_q[0][f] == saved_tx_q[1][f],
                  $sformatf("DAC sample of frame %0d identical after releases on both clk_adc phases", f));
        $display("ERROR_POWER in frame 170 after the two releases: %0d and %0d", saved_power[0], saved_power[1]);
        check(saved_power[0] != 0 && saved_power[0] == saved_power[1], "receive samples identical after releases on both clk_adc phases");
    endtask

    // fifo: underflow, the 8-cycle rule, sequence errors, full and drain
    task automatic read_underflow_window(output int value, output int low, output int high);
        bit [31:0] data;
        longint first_cycle;
        longint last_cycle;
        reg_read_timed(REG_UNDERFLOW, data, first_cycle, last_cycle);
        value = int'(data);
        low = frames_started(first_cycle);
        high = frames_started(last_cycle);
    endtask

    task automatic test_fifo();
        int value;
        int low;
        int high;
        int accepted_start;
        int accepted_full;
        int frame_full;
        set_watchdog(1500.0);
        content = 1;
        stl_mode = STL_OFF;
        bring_up();
        wait_frame(20);
        read_underflow_window(value, low, high);
        $display("UNDERFLOW_COUNT %0d with no traffic, %0d to %0d frames started", value, low, high);
        check(value >= low - 1 && value <= high, "every frame with an empty FIFO counts an underflow");

        // each word lands 8.2 cycles or more before frame cycle 0
        paced_low = 99;
        paced_high = 100;
        paced_accept_limit = 102;
        stl_mode = STL_PACED;
        wait_frame(30);
        read_underflow_window(value, low, high);
        wait_frame(110);
        reg_expect(REG_UNDERFLOW, 32'(value), "UNDERFLOW_COUNT with every word 8 cycles before frame cycle 0");
        check(stl_late == 0, "paced words land in their frame");

        seq_skip_request = 1;
        wait_frame(120);
        seq_skip_request = 1;
        wait_frame(125);
        reg_expect(REG_SEQUENCE, 32'd2, "SEQUENCE_ERRORS after two skipped numbers");

        // The rule at its edge, where the clk_stl phase moves 0.336 ns a frame, so 100 frames sweep it
        // twice. A late word adds one underflow, and every later word then finds the previous one
        // waiting, so the FIFO is drained and the count read before the first word at the edge.
        wait_frame(126);
        stl_mode = STL_OFF;
        wait_frame(128, 1);
        stl_mode = STL_EDGE;
        read_underflow_window(value, low, high);
        check(low == high, "UNDERFLOW_COUNT read within one frame before the first word at the edge");
        wait_frame(228);
        $display("%0d words transferred %0.3f to %0.3f cycles before frame cycle 0 of their frame",
                 edge_words, edge_lead_least, edge_lead_most);
        reg_expect(REG_UNDERFLOW, 32'(value), "UNDERFLOW_COUNT with every word on the last clk_stl edge 8 cycles before frame cycle 0");
        check(stl_late == 0, "every word transferred at least 8 cycles before frame cycle 0 of its frame");
        check(edge_words >= 96 && edge_lead_least < FIFO_LEAD_CYCLES + 0.05, "words within 0.05 cycles of the 8-cycle edge");
        reg_expect(REG_SEQUENCE, 32'd2, "SEQUENCE_ERRORS after the words at the edge");

        // full: the FIFO holds 16 words and refuses the rest
        stl_mode = STL_OFF;
        wait_frame(240, 10);
        accepted_start = stl_accepted;
        stl_mode = STL_BURST;
        wait_frame(243, 5);
        frame_full = 3;
        accepted_full = stl_accepted - accepted_start;
        $display("burst took %0d words in 3 frames", accepted_full);
        check(accepted_full >= 16 + frame_full - 2 && accepted_full <= 16 + frame_full, "the FIFO takes 16 words and one a frame after that");
        wait_frame(270);
        reg_expect(REG_SEQUENCE, 32'd2, "SEQUENCE_ERRORS unchanged with the FIFO full");
        stl_mode = STL_OFF;
        wait_frame(310);
        read_underflow_window(value, low, high);
        $display("UNDERFLOW_COUNT %0d, %0d words in %0d to %0d frames", value, stl_accepted, low, high);
        check(value >= low - 1 - stl_accepted && value <= high - stl_accepted, "frames with no word each count one underflow");
        reg_expect(REG_SEQUENCE, 32'd2, "SEQUENCE_ERRORS after the FIFO drained");
    endtask

    // ring: reset values, masks and limits, errors, refused frames, other nodes
    task automatic test_ring();
        bit ack;
        bit error_bit;
        bit [31:0] data;
        bit [31:0] status;
        int ids [8];
        bit returned;
        set_watchdog(800.0);
        stl_mode = STL_OFF;
        bring_up();

        reg_expect(REG_ID, 32'h54455843, "ID");
        reg_expect(REG_CONTROL, 32'h1, "CONTROL reset value");
        reg_expect(REG_DELAY_FM, 32'd16, "DELAY_FM reset value");
        reg_expect(REG_DELAY_OFDM, 32'd16, "DELAY_OFDM reset value");
        reg_expect(REG_DEVIATION, 32'd0, "DEVIATION reset value");
        reg_expect(REG_INJECTION, 32'd0, "INJECTION reset value");
        reg_expect(REG_FM_LEVEL, 32'h4000, "FM_LEVEL reset value");
        reg_expect(REG_STEP, 32'd8, "STEP reset value");
        reg_expect(REG_CORR_LAG, 32'd2048, "CORR_LAG reset value");
        reg_read(REG_STATUS, status);
        check(status[1:0] == 2'b11 && status[3] == 1'b0 && status[31:4] == 0, $sformatf("STATUS %08h after reset", status));
        reg_expect(REG_SEQUENCE, 32'd0, "SEQUENCE_ERRORS reset value");
        reg_expect(REG_CORR_PEAK, 32'd0, "CORR_PEAK reset value");
        reg_expect(REG_CORR_PEAK_TIME, 32'd0, "CORR_PEAK_TIME reset value");
        reg_expect(REG_PPS_TIME, 32'd0, "PPS_TIME reset value");
        reg_expect(REG_ERROR_POWER, 32'd0, "ERROR_POWER before the first block");

        reg_write(REG_CONTROL, 32'hFFFF_FFF0);
        reg_expect(REG_CONTROL, 32'h0, "CONTROL keeps bits 3:0 only");
        reg_write(REG_CONTROL, 32'h1);
        reg_write(REG_DEVIATION, 32'hA5A5_1234);
        reg_expect(REG_DEVIATION, 32'h1234, "DEVIATION keeps bits 15:0");
        reg_write(REG_INJECTION, 32'h0001_FFFF);
        reg_expect(REG_INJECTION, 32'hFFFF, "INJECTION keeps bits 15:0");
        reg_write(REG_FM_LEVEL, 32'h8000_7FFE);
        reg_expect(REG_FM_LEVEL, 32'h7FFE, "FM_LEVEL keeps bits 15:0");
        reg_write(REG_STEP, 32'hFFFF_FFF3);
        reg_expect(REG_STEP, 32'h3, "STEP keeps bits 3:0");
        reg_write(REG_DELAY_FM, 32'd5);
        reg_expect(REG_DELAY_FM, 32'd16, "DELAY_FM below 16 is stored as 16");
        reg_write(REG_DELAY_OFDM, 32'd15);
        reg_expect(REG_DELAY_OFDM, 32'd16, "DELAY_OFDM below 16 is stored as 16");
        reg_write(REG_DELAY_FM, 32'd17);
        reg_expect(REG_DELAY_FM, 32'd17, "DELAY_FM 17");
        reg_write(REG_DELAY_OFDM, 32'hFFFF_FFFF);
        reg_expect(REG_DELAY_OFDM, 32'd2047, "DELAY_OFDM keeps bits 10:0");
        reg_write(REG_DELAY_FM, 32'h0000_0808);
        reg_expect(REG_DELAY_FM, 32'd16, "DELAY_FM of 0x808 is 8 in bits 10:0, stored as 16");
        reg_write(REG_CORR_LAG, 32'd0);
        reg_expect(REG_CORR_LAG, 32'd1, "CORR_LAG 0 is stored as 1");
        reg_write(REG_CORR_LAG, 32'd2049);
        reg_expect(REG_CORR_LAG, 32'd2048, "CORR_LAG above 2048 is stored as 2048");
        reg_write(REG_CORR_LAG, 32'h0000_1001);
        reg_expect(REG_CORR_LAG, 32'd1, "CORR_LAG keeps bits 11:0");
        reg_write(REG_CORR_LAG, 32'd2048);
        reg_expect(REG_CORR_LAG, 32'd2048, "CORR_LAG 2048");

        // clamps with one bit set at a time
        for (int k = 0; k <= 10; k++) begin
            reg_write(REG_DELAY_FM, 32'(1 << k));
            reg_expect(REG_DELAY_FM, (k < 4) ? 32'd16 : 32'(1 << k), $sformatf("DELAY_FM written as %0d", 1 << k));
            reg_write(REG_DELAY_OFDM, 32'(1 << k));
            reg_expect(REG_DELAY_OFDM, (k < 4) ? 32'd16 : 32'(1 << k), $sformatf("DELAY_OFDM written as %0d", 1 << k));
        end
        for (int k = 0; k <= 11; k++) begin
            reg_write(REG_CORR_LAG, 32'(1 << k));
            reg_expect(REG_CORR_LAG, 32'(1 << k), $sformatf("CORR_LAG written as %0d", 1 << k));
        end
        for (int k = 0; k <= 10; k++) begin
            reg_write(REG_CORR_LAG, 32'(2048 + (1 << k)));
            reg_expect(REG_CORR_LAG, 32'd2048, $sformatf("CORR_LAG written as %0d is stored as 2048", 2048 + (1 << k)));
        end
        reg_write(REG_CORR_LAG, 32'd4095);
        reg_expect(REG_CORR_LAG, 32'd2048, "CORR_LAG written as 4095 is stored as 2048");
        reg_write(REG_CORR_LAG, 32'd0);
        reg_expect(REG_CORR_LAG, 32'd1, "CORR_LAG 0 is stored as 1 after a clamp to 2048");
        reg_write(REG_DELAY_FM, 32'd16);
        reg_write(REG_DELAY_OFDM, 32'd16);

        // read-only and unmapped addresses
        for (int address = 8'h09; address <= 8'h11; address++) begin
            ring_access(5'(NODE), 1'b1, 8'(address), 32'h0000_0000, ack, error_bit, data);
            check(ack && error_bit, $sformatf("write to read-only register %02h returns the error bit", address));
        end
        ring_access(5'(NODE), 1'b1, REG_ID, 32'h1234_5678, ack, error_bit, data);
        check(ack && error_bit, "write to ID returns the error bit");
        reg_expect(REG_ID, 32'h54455843, "ID after a write");
        ring_access(5'(NODE), 1'b1, REG_STATUS, 32'hFFFF_FFFF, ack, error_bit, data);
        reg_read(REG_STATUS, status);
        check(status[31:4] == 0, "STATUS after a write");
        foreach (ids[k]) begin
            bit [7:0] address;
            address = (k < 4) ? 8'(8'h12 + k * 29) : 8'(8'hFF - (k - 4) * 7);
            ring_access(5'(NODE), 1'b0, address, 32'hFFFF_FFFF, ack, error_bit, data);
            check(ack && error_bit && data == 0, $sformatf("read of unmapped address %02h returns 0 and the error bit", address));
            ring_access(5'(NODE), 1'b1, address, 32'hFFFF_FFFF, ack, error_bit, data);
            check(ack && error_bit, $sformatf("write to unmapped address %02h returns the error bit", address));
        end
        reg_expect(REG_DEVIATION, 32'h1234, "DEVIATION after writes to other addresses");

        // frames for other nodes pass unchanged and act on nothing
        for (int node = 0; node < 32; node++) begin
            if (node != NODE) begin
                ring_queue_frame(5'(node), 1'b1, REG_DEVIATION, 32'h0000_0BAD, 6, ids[0]);
            end
        end
        ring_wait(ids[0], returned);
        reg_expect(REG_DEVIATION, 32'h1234, "DEVIATION after writes to other nodes");

        // back to back: A served, B and C refused, D served after A's header left
        ring_queue_frame(5'(NODE), 1'b1, REG_DEVIATION, 32'h0000_1111, 6, ids[0]);
        ring_queue_frame(5'(NODE), 1'b1, REG_DEVIATION, 32'h0000_2222, 6, ids[1]);
        ring_queue_frame(5'(NODE), 1'b1, REG_INJECTION, 32'h0000_3333, 6, ids[2]);
        ring_queue_frame(5'(NODE), 1'b1, REG_FM_LEVEL, 32'h0000_4444, 6, ids[3]);
        ring_wait(ids[3], returned);
        check(frame_out_header[ids[0]][1:0] == 2'b10, "first of back-to-back frames acknowledged");
        check(frame_out_header[ids[1]][1:0] == 2'b00, "second frame, 7 cycles behind, refused");
        check(frame_out_header[ids[2]][1:0] == 2'b00, "third frame, 14 cycles behind, refused");
        check(frame_out_header[ids[3]][1:0] == 2'b10, "fourth frame, 21 cycles behind, served");
        reg_expect(REG_DEVIATION, 32'h1111, "DEVIATION holds the served write, not the refused one");
        reg_expect(REG_INJECTION, 32'hFFFF, "INJECTION unchanged by the refused write");
        reg_expect(REG_FM_LEVEL, 32'h4444, "FM_LEVEL from the fourth frame");

        // reads between other nodes' frames
        ring_queue_frame(5'(NODE), 1'b0, REG_ID, 32'h0, 6, ids[0]);
        ring_queue_frame(5'd3, 1'b0, REG_ID, 32'h1111_2222, 6, ids[1]);
        ring_queue_frame(5'd9, 1'b1, REG_ID, 32'h3333_4444, 6, ids[2]);
        ring_queue_frame(5'(NODE), 1'b0, REG_DEVIATION, 32'h0, 6, ids[3]);
        ring_queue_frame(5'd31, 1'b0, REG_DEVIATION, 32'h5555_6666, 6, ids[4]);
        ring_queue_frame(5'(NODE), 1'b0, REG_FM_LEVEL, 32'h0, 6, ids[5]);
        ring_wait(ids[5], returned);
        check(frame_out_header[ids[0]][1:0] == 2'b10 && frame_out_data[ids[0]] == 32'h54455843, "read of ID between other nodes' frames");
        check(frame_out_header[ids[3]][1:0] == 2'b10 && frame_out_data[ids[3]] == 32'h1111, "read of DEVIATION 21 cycles after the first read");
        check(frame_out_header[ids[5]][1:0] == 2'b00 && frame_out_data[ids[5]] == 32'h0, "read 14 cycles after a served read is refused and unchanged");

        // short frames are not served
        ring_queue_frame(5'(NODE), 1'b1, REG_DEVIATION, 32'h0000_5555, 4, ids[0]);
        ring_queue_idle(3);
        ring_queue_frame(5'(NODE), 1'b1, REG_DEVIATION, 32'h0000_6666, 5, ids[1]);
        ring_queue_idle(40);
        while (ring_queue.size() > 0)
            @(posedge clk_ring);
        repeat (20) @(posedge clk_ring);
        reg_expect(REG_DEVIATION, 32'h1111, "DEVIATION unchanged by frames shorter than six bytes");

        // bursts of seven and eight bytes have no idle cycle after byte 5, so they are not frames
        ring_queue_frame(5'(NODE), 1'b1, REG_DEVIATION, 32'h0000_7777, 7, ids[0]);
        ring_queue_idle(20);
        ring_queue_frame(5'(NODE), 1'b1, REG_INJECTION, 32'h0000_8888, 8, ids[1]);
        ring_queue_idle(20);
        ring_queue_frame(5'(NODE), 1'b0, REG_ID, 32'h0000_0000, 7, ids[2]);
        ring_queue_idle(40);
        while (ring_queue.size() > 0)
            @(posedge clk_ring);
        for (int k = 0; k < 3; k++)
            check(frame_returned[ids[k]] && frame_out_header[ids[k]][1:0] == 2'b00, $sformatf("burst of %0d bytes for node 5 leaves unacknowledged", k == 1 ? 8 : 7));
        check(frame_out_data[ids[2]] == 32'h0, "read burst of seven bytes leaves its data unchanged");
        reg_expect(REG_DEVIATION, 32'h1111, "DEVIATION unchanged by a burst of seven bytes");
        reg_expect(REG_INJECTION, 32'hFFFF, "INJECTION unchanged by a burst of eight bytes");
        check(ring_forward_errors == 0, "every byte forwarded unchanged");
    endtask

    // pps: time stamps, and pulses during reads of PPS_TIME
    task automatic pps_pulse(output longint expected);
        @(negedge clk_smp);
        #(2.1);
        pps_in = 1'b1;
        expected = smp_edge + 1 + 3 - frame0_edge;
        #(150.0);
        pps_in = 1'b0;
    endtask

    task automatic test_pps();
        longint expected;
        longint previous;
        longint first_cycle;
        longint last_cycle;
        bit [31:0] data;
        int old_seen;
        int new_seen;
        int id;
        bit returned;
        set_watchdog(800.0);
        stl_mode = STL_OFF;
        bring_up();
        wait_frame(3);
        for (int k = 0; k < 4; k++) begin
            repeat (13 + 29 * k) @(posedge clk_smp);
            pps_pulse(expected);
            #(200.0);
            reg_expect(REG_PPS_TIME, 32'(expected), $sformatf("PPS_TIME of pulse %0d", k));
        end
        reg_read_timed(REG_CYCLE_COUNT, data, first_cycle, last_cycle);
        check(longint'(data) >= first_cycle && longint'(data) <= last_cycle,
              $sformatf("CYCLE_COUNT %0d read between %0d and %0d", data, first_cycle, last_cycle));

        // pulses swept across a read
        previous = expected;
        old_seen = 0;
        new_seen = 0;
        for (int offset = 0; offset < 24; offset++) begin
            #(400.0);
            ring_queue_frame(5'(NODE), 1'b0, REG_PPS_TIME, 32'h0, 6, id);
            while (frame_header_edge[id] < 0)
                @(posedge clk_ring);
            #(offset * 40.0 / 3.0);
            pps_pulse(expected);
            ring_wait(id, returned);
            data = frame_out_data[id];
            check(returned && frame_out_header[id][1:0] == 2'b10, "PPS_TIME read acknowledged");
            if (longint'(data) == previous)
                old_seen++;
            else if (longint'(data) == expected)
                new_seen++;
            else
                check(1'b0, $sformatf("PPS_TIME read %08h during a pulse, old %08h new %08h", data, previous, expected));
            previous = expected;
        end
        $display("PPS_TIME reads during a pulse: %0d old, %0d new", old_seen, new_seen);
        check(old_seen > 0 && new_seen > 0, "the sweep covers both outcomes");
    endtask

    // canceller: the model's ERROR_POWER, convergence against the uncancelled coupling, coef_clear
    localparam int CONVERGENCE_FACTOR = 8;

    // blocks of 256 cancelled samples end in frames 130 + 128 k, which the phases below follow
    task automatic test_canceller();
        bit [31:0] measured;
        int uncancelled;
        set_watchdog(1000.0);
        content = 1;
        stl_mode = STL_PACED;
        adc_echo = 1'b1;
        adc_noise = 1;
        load_expected("canceller", 1'b1);
        bring_up();
        // everything set while the lines are still muted, so the model needs no write times
        configure_transmit(16, 32'h0400, 32'h7FFF, 32'h1000);
        reg_write(REG_STEP, 32'd2);
        reg_write(REG_CONTROL, TX_ENABLE | ADAPT_ENABLE);
        check(cur_frame < 30, "canceller set up before the lines unmute");
        for (int k = 0; k < 3; k++) begin
            wait_frame(200 + 128 * k, 20);
            compare_error_power($sformatf("frame %0d", 200 + 128 * k));
        end
        reg_read(REG_ERROR_POWER, measured);
        uncancelled = int'(expected_power[456][63:32]);
        $display("ERROR_POWER %0d after 400 frames of adaptation, %0d in the model without adaptation", measured, uncancelled);
        check(int'(measured) * CONVERGENCE_FACTOR <= uncancelled, $sformatf("ERROR_POWER falls by %0d or more", CONVERGENCE_FACTOR));
        wait_frame(461);
        compare_dac(460, "canceller");

        wait_frame(516);
        reg_write(REG_CONTROL, TX_ENABLE | COEF_CLEAR);
        wait_frame(652);
        reg_read(REG_ERROR_POWER, measured);
        $display("ERROR_POWER %0d with coef_clear, model without adaptation %0d", measured, expected_power[652][63:32]);
        check(int'(measured) * 2 >= int'(expected_power[652][63:32]), "coef_clear returns ERROR_POWER to the uncancelled level");
        check_stream_counters(1, "after the canceller steps");
    endtask

    // reset_smp: rst_smp_n alone under STL traffic, then swept across a write frame
    task automatic test_reset_smp();
        int id;
        bit returned;
        bit [31:0] value;
        int accepted;
        int served_new;
        set_watchdog(1500.0);
        content = 1;
        stl_mode = STL_BURST;
        bring_up();
        configure_transmit(16, 32'h0400, 32'h4000, 32'h4000);
        wait_frame(60, 37);
        #(3.3);
        rst_smp_n = 1'b0;
        $display("rst_smp_n asserted with the FIFO full");
        #(1000.0);
        ring_queue_frame(5'(NODE), 1'b1, REG_DEVIATION, 32'h0000_0777, 6, id);
        ring_wait(id, returned);
        check(returned && frame_out_header[id][1:0] == 2'b00, "a frame during rst_smp_n leaves unacknowledged");
        accepted = stl_accepted;
        seq_jump_request = 1'b1;
        #(500.0);
        check(stl_accepted == accepted, "no STL word accepted during rst_smp_n");

        // a ring header and an STL word in the first cycle after the release
        @(posedge clk_ring);
        #(35.0);
        ring_queue_frame(5'(NODE), 1'b1, REG_DEVIATION, 32'h0000_0999, 6, id);
        @(posedge clk_ring);
        #(5.0);
        rst_smp_n = 1'b1;
        ring_wait(id, returned);
        wait_frames_on();
        reg_read(REG_DEVIATION, value);
        $display("write in the first ring cycle after rst_smp_n: acknowledge %b, DEVIATION %08h", frame_out_header[id][1], value);
        check(returned && value == (frame_out_header[id][1] ? 32'h0999 : 32'h0), "the first write after rst_smp_n applies exactly when acknowledged");
        wait_frame(60);
        reg_expect(REG_SEQUENCE, 32'd0, "SEQUENCE_ERRORS: no word replayed or lost after rst_smp_n");
        reg_read(REG_UNDERFLOW, value);
        check(value <= 1, $sformatf("UNDERFLOW_COUNT %0d after rst_smp_n with words waiting", value));

        // rst_smp_n swept over a write frame
        stl_mode = STL_OFF;
        served_new = 0;
        for (int offset = -12; offset <= 20; offset++) begin
            longint base;
            bit [31:0] written;
            bit ack;
            written = 32'h1000 + 32'(offset + 12);
            @(posedge clk_ring);
            base = ring_edge;
            fork
                begin
                    wait_ring_edge(base + 8);
                    #(1.0);
                    ring_queue_frame(5'(NODE), 1'b1, REG_DEVIATION, written, 6, id);
                end
                begin
                    wait_ring_edge(base + 10 + offset);
                    #(7.0);
                    rst_smp_n = 1'b0;
                    #(40.0);
                    rst_smp_n = 1'b1;
                end
            join
            ring_wait(id, returned);
            check(returned, "write frame returns");
            check(frame_header_edge[id] == base + 10, "write header arrives where planned");
            wait_frames_on();
            reg_read(REG_DEVIATION, value);
            ack = frame_out_header[id][1];
            $display("rst_smp_n %0d ring cycles after the header: acknowledge %b, DEVIATION %08h", offset, ack, value);
            if (!ack)
                check(value == 0, "a write returned unacknowledged has no effect");
            else
                check(value == written || value == 0, "an acknowledged write is whole");
            if (offset <= -10)
                check(ack && value == written, "a write after rst_smp_n has ended is served");
            if (offset >= 17)
                check(ack && value == 0, "rst_smp_n after the header left clears the written register");
            if (ack && value == written)
                served_new++;
        end
        check(served_new > 0, "some writes in the sweep were served");
    endtask

    // reset_stl: rst_stl_n alone with words in the FIFO
    task automatic test_reset_stl();
        bit [31:0] underflow_before;
        bit [31:0] underflow_after;
        bit [31:0] status;
        int accepted;
        set_watchdog(1000.0);
        content = 1;
        stl_mode = STL_BURST;
        bring_up();
        configure_transmit(16, 32'h0400, 32'h4000, 32'h4000);
        wait_frame(60);
        reg_read(REG_UNDERFLOW, underflow_before);
        wait_frame(70, 51);
        @(posedge clk_stl);
        #(5.3);
        stl_reset_fall_time = $realtime;
        rst_stl_n = 1'b0;
        accepted = stl_accepted;
        seq_jump_request = 1'b1;
        reg_read(REG_STATUS, status);
        check(status[1:0] == 2'b00, "rst_stl_n does not mute the lines");
        #(2500.0);
        check(stl_accepted == accepted, "no STL word accepted during rst_stl_n");
        @(posedge clk_stl);
        #(3.1);
        rst_stl_n = 1'b1;
        wait_frame(110);
        reg_read(REG_UNDERFLOW, underflow_after);
        $display("UNDERFLOW_COUNT %0d before rst_stl_n, %0d after", underflow_before, underflow_after);
        check(underflow_after >= underflow_before + 1 && underflow_after <= underflow_before + 4, "frames during rst_stl_n find the FIFO empty");
        reg_expect(REG_SEQUENCE, 32'd0, "SEQUENCE_ERRORS: no word from before rst_stl_n taken after it");
        check(stl_accepted > accepted + 16, "words flow after rst_stl_n");
        reg_read(REG_STATUS, status);
        check(status[1:0] == 2'b00, "lines unmuted after rst_stl_n");
        check(strobe_interval_errors == 0, "DAC strobes continue through rst_stl_n");
    endtask

    // reset_adc: rst_adc_n alone while the canceller runs
    task automatic test_reset_adc();
        bit [31:0] status;
        set_watchdog(1200.0);
        content = 1;
        stl_mode = STL_PACED;
        adc_echo = 1'b1;
        adc_noise = 1;
        load_expected("reset_adc", 1'b1);
        bring_up();
        configure_transmit(16, 32'h0400, 32'h7FFF, 32'h1000);
        reg_write(REG_STEP, 32'd2);
        reg_write(REG_CONTROL, TX_ENABLE | ADAPT_ENABLE);
        check(cur_frame < 30, "canceller set up before the lines unmute");
        wait_frame(330, 20);
        compare_error_power("before rst_adc_n");

        // asserted after frame 400 cycle 17 and released after frame 402 cycle 33, as the model has it
        wait_frame(400, 17);
        #(2.2);
        rst_adc_n = 1'b0;
        #(600.0);
        reg_read(REG_STATUS, status);
        check(status[2] == 1'b0, "rx_valid low during rst_adc_n");
        check(cur_frame < 402, "STATUS read inside rst_adc_n");
        wait_frame(402, 33);
        #(2.2);
        rst_adc_n = 1'b1;
        reg_read(REG_STATUS, status);
        for (int k = 0; k < 3; k++) begin
            wait_frame(470 + 100 * k, 20);
            compare_error_power($sformatf("frame %0d after rst_adc_n", 470 + 100 * k));
        end
        reg_read(REG_STATUS, status);
        check(status[2] == 1'b1, "rx_valid after rst_adc_n");
        check(strobe_interval_errors == 0, "DAC strobes continue through rst_adc_n");
        wait_frame(681);
        compare_dac(680, "reset_adc");
        check_stream_counters(1, "after rst_adc_n");
    endtask

    // reset_ring: rst_ring_n alone with other nodes' frames streaming back to back
    task automatic queue_lookalike_frames(input int count);
        int id;
        for (int k = 0; k < count; k++)
            ring_queue_frame(5'd4, 1'b1, 8'h2C, 32'h042C042C, 6, id);
    endtask

    task automatic test_reset_ring();
        int id;
        bit returned;
        bit [31:0] value;
        bit [31:0] expected;
        longint base;
        longint release_edge;
        set_watchdog(800.0);
        stl_mode = STL_OFF;
        bring_up();
        reg_write(REG_DEVIATION, 32'h0123);
        expected = 32'h0123;

        // released inside another node's frame (cut 0 to 5), or just before a header for this node (cut 6)
        for (int cut = 0; cut < 7; cut++) begin
            while (ring_queue.size() > 0)
                @(posedge clk_ring);
            @(posedge clk_ring);
            #(1.0);
            base = ring_edge;
            queue_lookalike_frames(6);
            ring_queue_frame(5'(NODE), 1'b1, REG_DEVIATION, 32'h0B00 + 32'(cut), 6, id);
            queue_lookalike_frames(3);
            wait_ring_edge(base + 2 + 7 + 2);
            #(7.0);
            rst_ring_n = 1'b0;
            ring_reset_assert_edge = ring_edge + 1;
            release_edge = (cut < 6) ? base + 2 + 7 * 3 + cut : base + 1 + 7 * 6;
            wait_ring_edge(release_edge);
            #(7.0);
            rst_ring_n = 1'b1;
            ring_reset_release_edge = ring_edge + 1;
            while (ring_queue.size() > 0)
                @(posedge clk_ring);
            repeat (24) @(posedge clk_ring);
            reg_read(REG_DEVIATION, value);
            if (cut < 6) begin
                check(frame_returned[id] && frame_out_header[id][1:0] == 2'b10, "a frame after the first idle cycle following rst_ring_n is served");
                expected = 32'h0B00 + 32'(cut);
                check(value == expected, $sformatf("DEVIATION %08h after rst_ring_n released at byte %0d of another node's frame", value, cut));
            end else begin
                check(!(frame_returned[id] && frame_out_header[id][1]), "a header in the first ring cycle after rst_ring_n is not served");
                check(value == expected, $sformatf("DEVIATION %08h unchanged by a frame in the first cycle after rst_ring_n", value));
            end
        end

        // a write in flight when rst_ring_n is asserted is whole or absent
        @(posedge clk_ring);
        #(1.0);
        base = ring_edge;
        ring_queue_frame(5'(NODE), 1'b1, REG_DEVIATION, 32'h00AB_CDEF, 6, id);
        wait_ring_edge(base + 2 + 9);
        #(7.0);
        rst_ring_n = 1'b0;
        ring_reset_assert_edge = ring_edge + 1;
        #(200.0);
        rst_ring_n = 1'b1;
        ring_reset_release_edge = ring_edge + 1;
        repeat (30) @(posedge clk_ring);
        reg_read(REG_DEVIATION, value);
        $display("write cut by rst_ring_n: DEVIATION %08h", value);
        check(value == expected || value == 32'hCDEF, "a write cut by rst_ring_n lands whole or not at all");

        test_mode_resets();
        check(ring_forward_errors == 0, "no byte of another node's frame changed");
    endtask

    // test_mode: every reset pin acts without its two-stage synchronizer
    task automatic restart_smp(output longint offset);
        longint adc_edge;
        wait_frame(cur_frame + 1, 37);
        #(2.3);
        rst_smp_n = 1'b0;
        #(300.0);
        @(posedge clk_adc);
        adc_edge = smp_edge;
        #(0.5 * period_ns);
        rst_smp_n = 1'b1;
        wait_frames_on();
        offset = frame0_edge - adc_edge;
    endtask

    task automatic restart_stl(output int edges);
        @(posedge clk_stl);
        #(5.3);
        stl_reset_fall_time = $realtime;
        rst_stl_n = 1'b0;
        #(200.0);
        check(stl_ready === 1'b0, "stl_ready low while rst_stl_n is asserted");
        @(posedge clk_stl);
        #(3.1);
        rst_stl_n = 1'b1;
        edges = 0;
        while (stl_ready !== 1'b1 && edges < 100) begin
            @(posedge clk_stl);
            #(0.1);
            edges++;
        end
    endtask

    task automatic test_mode_resets();
        longint smp_offset [2];
        int stl_edges [2];
        bit [31:0] status;
        int id;
        bit returned;
        longint base;

        // the same releases with the synchronizers in place, then bypassed
        for (int mode = 0; mode < 2; mode++) begin
            test_mode = 1'(mode);
            restart_smp(smp_offset[mode]);
            restart_stl(stl_edges[mode]);
            $display("test_mode %0d: frame cycle 0 %0d clk_smp edges after the clk_adc edge before the release of rst_smp_n, stl_ready high %0d clk_stl edges after the release of rst_stl_n",
                     mode, smp_offset[mode], stl_edges[mode]);
        end
        // released half a cycle after edge E, so the synchronized release is at E + 2 and frame cycle 0 at E + 6
        check(smp_offset[0] == 6, "frame cycle 0 on the first clk_adc edge at least three clk_smp edges after the synchronized release");
        check(smp_offset[1] == 4, "with test_mode rst_smp_n releases the frame sequencer directly");
        check(stl_edges[1] == stl_edges[0] - 2, "with test_mode stl_ready rises two clk_stl edges earlier");

        // rst_adc_n
        rst_adc_n = 1'b0;
        #(600.0);
        reg_read(REG_STATUS, status);
        check(status[2] == 1'b0, "rx_valid low during rst_adc_n with test_mode");
        #(3.1);
        rst_adc_n = 1'b1;
        wait_frame(cur_frame + 10);
        reg_read(REG_STATUS, status);
        check(status[2] == 1'b1, "rx_valid after rst_adc_n with test_mode");

        // rst_ring_n released inside other nodes' traffic: the byte on the first edge after it is forwarded
        ring_release_slack = -1;
        @(posedge clk_ring);
        #(1.0);
        base = ring_edge;
        queue_lookalike_frames(6);
        wait_ring_edge(base + 12);
        #(7.0);
        rst_ring_n = 1'b0;
        ring_reset_assert_edge = ring_edge + 1;
        wait_ring_edge(base + 26);
        #(7.0);
        rst_ring_n = 1'b1;
        ring_reset_release_edge = ring_edge + 1;
        while (ring_queue.size() > 0)
            @(posedge clk_ring);
        repeat (24) @(posedge clk_ring);
        reg_write(REG_DEVIATION, 32'h0000_0C0C);
        reg_expect(REG_DEVIATION, 32'h0000_0C0C, "register write and read with test_mode");
        ring_queue_frame(5'd17, 1'b0, REG_ID, 32'h0102_0304, 6, id);
        ring_wait(id, returned);
        check(returned && frame_out_data[id] == 32'h0102_0304, "another node's frame forwarded with test_mode");
        test_mode = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("run %s, clk_smp period %0.3f ns", test_name, period_ns);
        case (test_name)
            "workload": test_workload();
            "clipping": test_clipping();
            "latency": test_latency();
            "fifo": test_fifo();
            "ring": test_ring();
            "pps": test_pps();
            "canceller": test_canceller();
            "reset_smp": test_reset_smp();
            "reset_stl": test_reset_stl();
            "reset_adc": test_reset_adc();
            "reset_ring": test_reset_ring();
            default: check(1'b0, {"unknown test ", test_name});
        endcase
        finish_run();
    end

endmodule
