`timescale 1ns/1ps

module stl_fifo_tb;

    localparam MAX_WORDS = 131072;

    reg         clk_stl = 1'b0;
    reg         clk_smp = 1'b0;
    reg         stl_reset_pin_n = 1'b0;
    reg         smp_reset_pin_n = 1'b0;
    wire        rst_stl_n;
    wire        rst_smp_n;
    reg  [63:0] stl_data = 64'd0;
    reg         stl_valid = 1'b0;
    wire        stl_ready;
    reg         rd_pop = 1'b0;
    wire        rd_empty;
    wire [63:0] rd_data;
    wire [15:0] sequence_errors;

    always #8.0 clk_stl = ~clk_stl;
    always #5.9985 clk_smp = ~clk_smp;

    exc_reset_sync u_stl_reset (
        .clk       (clk_stl),
        .rst_n_in  (stl_reset_pin_n),
        .test_mode (1'b0),
        .rst_n_out (rst_stl_n)
    );

    exc_reset_sync u_smp_reset (
        .clk       (clk_smp),
        .rst_n_in  (smp_reset_pin_n),
        .test_mode (1'b0),
        .rst_n_out (rst_smp_n)
    );

    exc_stl_fifo dut (
        .clk_stl         (clk_stl),
        .rst_stl_n       (rst_stl_n),
        .stl_data        (stl_data),
        .stl_valid       (stl_valid),
        .stl_ready       (stl_ready),
        .clk_smp         (clk_smp),
        .rst_smp_n       (rst_smp_n),
        .rd_pop          (rd_pop),
        .rd_empty        (rd_empty),
        .rd_data         (rd_data),
        .sequence_errors (sequence_errors),
        .scan_en         (1'b0)
    );

    integer errors = 0;
    integer seed = 1;

    task fail(input [8*64-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("FAIL %0.3f ns: %0s", $realtime, what);
        end
    endtask

    // scoreboard

    integer word_epoch [0:MAX_WORDS-1];
    reg [15:0] word_sequence [0:MAX_WORDS-1];
    integer next_id = 0;
    integer next_sequence = 0;
    integer epoch = 0;
    integer last_popped = -1;
    integer last_popped_epoch = -1;
    integer occupancy = 0;
    integer max_occupancy = 0;
    integer popped_words = 0;
    integer reference_valid = 0;
    integer expected_sequence = 0;
    integer model_sequence_errors = 0;

    // reset bookkeeping, all counted on the clock edges of each side
    reg     reset_pending = 1'b0;
    reg     pending_smp = 1'b0;
    reg     ready_seen_low = 1'b0;
    integer stl_edges_since_smp_reset = 1000;
    integer smp_edges_since_stl_reset = 1000;
    integer first_after_release = 0;
    integer first_transfers = 0;
    real    release_time = 0.0;
    real    ready_delay_largest = 0.0;
    integer visible_pending = 0;
    integer visible_edges = 0;
    integer visible_edges_largest = 0;

    always @(posedge stl_reset_pin_n)
        release_time = $realtime;

    always @(posedge smp_reset_pin_n)
        release_time = $realtime;

    always @(negedge stl_reset_pin_n) begin
        reset_pending = 1'b1;
        ready_seen_low = 1'b0;
        smp_edges_since_stl_reset = 0;
    end

    always @(negedge smp_reset_pin_n) begin
        reset_pending = 1'b1;
        pending_smp = 1'b1;
        ready_seen_low = 1'b0;
        stl_edges_since_smp_reset = 0;
        model_sequence_errors = 0;
    end

    // producer

    integer produce_percent = 100;
    integer produce_limit = -1;
    integer sequence_step = 1;

    always @(posedge clk_stl) begin
        stl_edges_since_smp_reset = stl_edges_since_smp_reset + 1;

        if (^stl_ready === 1'bx && rst_stl_n)
            fail("stl_ready unknown");
        if (!stl_reset_pin_n && stl_ready)
            fail("stl_ready high during rst_stl_n");
        if (!smp_reset_pin_n && stl_ready && stl_edges_since_smp_reset >= 4)
            fail("stl_ready high during rst_smp_n");
        if (reset_pending && ready_seen_low && stl_ready && !(stl_reset_pin_n && smp_reset_pin_n))
            fail("stl_ready rose before both sides were released");

        if (reset_pending && !stl_ready && (!pending_smp || stl_edges_since_smp_reset >= 4))
            ready_seen_low = 1'b1;
        if (reset_pending && ready_seen_low && stl_ready) begin
            epoch = epoch + 1;
            reset_pending = 1'b0;
            pending_smp = 1'b0;
            occupancy = 0;
            first_after_release = 1;
            if ($realtime - release_time > ready_delay_largest)
                ready_delay_largest = $realtime - release_time;
        end

        if (stl_valid && stl_ready) begin
            if (occupancy == 0 && !reset_pending) begin
                visible_pending = 1;
                visible_edges = 0;
            end
            if (stl_data[63:32] != next_id)
                fail("producer out of step");
            word_epoch[next_id] = epoch;
            word_sequence[next_id] = stl_data[15:0];
            next_id = next_id + 1;
            next_sequence = next_sequence + sequence_step;
            occupancy = occupancy + 1;
            if (occupancy > max_occupancy)
                max_occupancy = occupancy;
            if (occupancy > 16 && !reset_pending)
                fail("more than 16 words accepted");
            if (first_after_release)
                first_transfers = first_transfers + 1;
            if (produce_limit > 0)
                produce_limit = produce_limit - 1;
        end
        first_after_release = 0;

        stl_valid <= produce_limit != 0 && (($urandom(seed) % 100) < produce_percent);
        stl_data <= {next_id[31:0], 16'd0, next_sequence[15:0]};
    end

    // consumer

    integer pop_percent = 70;
    integer skipped;
    integer popped_id;

    always @(posedge clk_smp) begin
        smp_edges_since_stl_reset = smp_edges_since_stl_reset + 1;
        if (visible_pending) begin
            visible_edges = visible_edges + 1;
            if (reset_pending) begin
                visible_pending = 0;
            end else if (!rd_empty) begin
                visible_pending = 0;
                if (visible_edges > visible_edges_largest)
                    visible_edges_largest = visible_edges;
            end
        end

        if (rst_smp_n && (^rd_empty === 1'bx || ^sequence_errors === 1'bx))
            fail("read side output unknown");

        if (rd_pop && !rd_empty) begin
            popped_id = rd_data[63:32];
            if (reset_pending && (pending_smp || smp_edges_since_stl_reset > 2))
                fail("word taken while the FIFO was in reset");
            if (popped_id <= last_popped || popped_id >= next_id) begin
                fail("word replayed or never sent");
            end else begin
                if (!reset_pending && word_epoch[popped_id] != epoch)
                    fail("word from before a reset taken after it");
                if (rd_data[15:0] !== word_sequence[popped_id] || rd_data[31:16] !== 16'd0)
                    fail("word corrupted");
                for (skipped = last_popped + 1; skipped < popped_id; skipped = skipped + 1)
                    if (word_epoch[skipped] >= word_epoch[popped_id])
                        fail("word lost");
                if (reference_valid && word_epoch[popped_id] == last_popped_epoch && rd_data[15:0] != expected_sequence[15:0])
                    model_sequence_errors = model_sequence_errors + 1;
                if (model_sequence_errors > 65535)
                    model_sequence_errors = 65535;
                reference_valid = 1;
                expected_sequence = rd_data[15:0] + 1;
                last_popped = popped_id;
                last_popped_epoch = word_epoch[popped_id];
                popped_words = popped_words + 1;
                if (word_epoch[popped_id] == epoch && !reset_pending)
                    occupancy = occupancy - 1;
            end
        end

        rd_pop <= (($urandom(seed) % 100) < pop_percent);
    end

    // SEQUENCE_ERRORS moves up by one at a time and falls only with rst_smp_n
    integer previous_errors = 0;

    always @(posedge clk_smp) begin
        if (!rst_smp_n) begin
            previous_errors = 0;
        end else begin
            if (sequence_errors < previous_errors)
                fail("sequence_errors fell without rst_smp_n");
            if (sequence_errors > previous_errors + 1)
                fail("sequence_errors rose by more than one in a cycle");
            previous_errors = sequence_errors;
        end
    end

    task wait_stl(input integer cycles);
        repeat (cycles) @(posedge clk_stl);
    endtask

    task wait_smp(input integer cycles);
        repeat (cycles) @(posedge clk_smp);
    endtask

    // a given number of words, then a wait until the consumer has taken them all
    task send_words(input integer count);
        begin
            produce_limit = count;
            produce_percent = 100;
            while (produce_limit != 0)
                wait_stl(1);
            wait_stl(40);
            produce_percent = 0;
            produce_limit = -1;
            check_drained;
        end
    endtask

    task expect_errors(input integer expected, input [8*64-1:0] what);
        begin
            if (model_sequence_errors != expected || sequence_errors !== expected)
                fail(what);
            $display("sequence errors %0d model %0d, expected %0d", sequence_errors, model_sequence_errors, expected);
        end
    endtask

    task check_drained;
        begin
            if (last_popped != next_id - 1)
                fail("words left behind after the drain");
            if (!rd_empty)
                fail("rd_empty low after the drain");
        end
    endtask

    task reset_in_traffic(input integer which, input integer delay_ps, input integer width_ps);
        begin
            // fill partly so that the reset finds words in the FIFO
            produce_percent = 100;
            pop_percent = 20;
            wait_stl(6 + ($urandom(seed) % 10));
            #(delay_ps / 1000.0);
            if (which == 0 || which == 2)
                smp_reset_pin_n = 1'b0;
            if (which == 1 || which == 2)
                stl_reset_pin_n = 1'b0;
            #(width_ps / 1000.0);
            if (which == 2)
                #(($urandom(seed) % 50000) / 1000.0);
            smp_reset_pin_n = 1'b1;
            if (which == 2)
                #(($urandom(seed) % 50000) / 1000.0);
            stl_reset_pin_n = 1'b1;
            pop_percent = ($urandom(seed) % 2) ? 100 : 60;
            wait_stl(120);
            if (reset_pending)
                fail("stl_ready did not return after the reset");
        end
    endtask

    integer run;
    integer level;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        // power-up
        #100;
        stl_reset_pin_n = 1'b1;
        smp_reset_pin_n = 1'b1;
        wait_stl(60);

        // stream
        produce_percent = 80;
        pop_percent = 70;
        wait_stl(2000);

        // full
        pop_percent = 0;
        produce_percent = 100;
        wait_stl(100);
        if (occupancy != 16 || stl_ready)
            fail("FIFO not full with 16 words");
        pop_percent = 100;
        wait_stl(100);

        // empty
        produce_percent = 0;
        wait_smp(100);
        check_drained;
        if (sequence_errors != 0)
            fail("sequence error in clean traffic");

        // resets alone and together in mid-traffic, swept over both clock phases
        for (run = 0; run < 60; run = run + 1)
            reset_in_traffic(run % 3, $urandom(seed) % 16000, 500 + ($urandom(seed) % 120000));
        for (run = 0; run < 30; run = run + 1)
            reset_in_traffic(run % 3, $urandom(seed) % 16000, 100 + ($urandom(seed) % 2000));
        produce_percent = 0;
        pop_percent = 100;
        wait_stl(100);
        check_drained;
        if (first_transfers < 80)
            fail("too few transfers in the first cycle after a release");
        if (sequence_errors != 0)
            fail("sequence error across resets");

        // sequence mismatches, counted once each
        produce_percent = 100;
        sequence_step = 1;
        next_sequence = next_sequence + 5;
        wait_stl(40);
        sequence_step = 3;
        wait_stl(40);
        sequence_step = 1;
        wait_stl(40);
        produce_percent = 0;
        wait_stl(40);
        if (sequence_errors != model_sequence_errors || sequence_errors < 30)
            fail("sequence error count wrong");
        $display("sequence errors %0d model %0d", sequence_errors, model_sequence_errors);

        // Saturation, directed: every word after the first with step 2 is a mismatch, so the count
        // is brought to 65,534, then to 65,535 with one word, and must hold there.
        pop_percent = 100;
        sequence_step = 2;
        send_words(65000 - model_sequence_errors);
        expect_errors(64999, "sequence error count below saturation wrong");
        send_words(65534 - model_sequence_errors);
        expect_errors(65534, "sequence error count one below saturation wrong");
        send_words(1);
        expect_errors(65535, "sequence error count does not reach 65,535");
        send_words(200);
        expect_errors(65535, "sequence error count does not hold at 65,535");
        sequence_step = 1;
        send_words(50);
        expect_errors(65535, "sequence error count changed with matching words");
        smp_reset_pin_n = 1'b0;
        wait_smp(4);
        smp_reset_pin_n = 1'b1;
        wait_stl(120);
        expect_errors(0, "sequence error count not cleared by rst_smp_n");
        send_words(50);
        expect_errors(0, "sequence error after the clear");

        $display("a word into an empty FIFO can be taken at clk_smp edge %0d after its transfer at the latest", visible_edges_largest);
        $display("stl_ready returns at most %0.1f ns after the later reset pin is released", ready_delay_largest);
        $display("words %0d popped %0d epochs %0d largest fill %0d first-cycle transfers %0d", next_id, popped_words, epoch, max_occupancy, first_transfers);
        if (errors == 0)
            $display("PASS stl_fifo");
        else
            $display("FAIL stl_fifo: %0d errors", errors);
        $finish;
    end

endmodule
