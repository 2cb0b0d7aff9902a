`timescale 1ps/1ps

module tb_fifo_solo_reset;

    parameter COMMIT = 0;
    parameter ADDR_BITS = 4;
    parameter TRIALS = 400;

    localparam WIDTH = 32;
    localparam MAX_WORDS = 1 << 20;

    // word states
    localparam [2:0] W_PENDING = 3'd0, W_COMMITTED = 3'd1, W_ABORTED = 3'd2,
                     W_UNSURE = 3'd3, W_READ = 3'd4;

    reg chip_rst = 1'b1;
    reg wr_clk = 1'b0;
    reg rd_clk = 1'b0;
    reg wr_rst = 1'b1;
    reg rd_rst = 1'b1;
    reg wr_valid = 1'b0;
    reg [WIDTH-1:0] wr_data = 0;
    reg wr_commit = 1'b0;
    reg wr_abort = 1'b0;
    reg rd_ready = 1'b0;

    wire wr_ready;
    wire [ADDR_BITS:0] wr_free;
    wire wr_running;
    wire rd_valid;
    wire [WIDTH-1:0] rd_data;
    wire rd_running;

    async_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS), .COMMIT(COMMIT)) dut (
        .chip_rst(chip_rst),
        .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
        .wr_data(wr_data), .wr_commit(wr_commit), .wr_abort(wr_abort),
        .wr_free(wr_free), .wr_running(wr_running),
        .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
        .rd_data(rd_data), .rd_running(rd_running));

    // clocks, periods change per trial
    integer wr_half = 2000;
    integer rd_half = 3100;

    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    integer seed = 1;
    integer errors = 0;
    integer trial = 0;

    // failures by kind, the first few of each are printed
    localparam KINDS = 16;
    reg [8*64-1:0] kind_name [0:KINDS-1];
    integer kind_count [0:KINDS-1];
    integer kinds = 0;

    task automatic fail(input [8*64-1:0] what, input integer value);
        integer k;
        integer found;
        begin
            errors = errors + 1;
            found = -1;
            for (k = 0; k < kinds; k = k + 1)
                if (kind_name[k] == what)
                    found = k;
            if (found < 0 && kinds < KINDS) begin
                found = kinds;
                kind_name[found] = what;
                kind_count[found] = 0;
                kinds = kinds + 1;
            end
            if (found >= 0) begin
                kind_count[found] = kind_count[found] + 1;
                if (kind_count[found] <= 3)
                    $display("FAIL trial %0d t=%0t: %0s (%0d)", trial, $time, what, value);
            end
        end
    endtask

    function integer rand_below(input integer limit);
        integer value;
        begin
            value = $random(seed);
            rand_below = (value & 32'h7FFFFFFF) % limit;
        end
    endfunction

    function [WIDTH-1:0] encode(input integer count);
        reg [19:0] c;
        begin
            c = count[19:0];
            encode = {c[11:0] ^ c[19:8] ^ 12'h5A3, c};
        end
    endfunction

    // scoreboard
    reg  [2:0]  word_state    [0:MAX_WORDS-1];
    integer     word_interval [0:MAX_WORDS-1];
    integer     interval_start [0:65535];
    integer     next_word = 0;
    integer     pending_first = 0;
    integer     wr_interval = 0;
    integer     interval_first = 0;
    reg         wr_running_q = 1'b0;
    integer     last_read = -1;
    reg         rd_stopped_since = 1'b0;
    realtime    rd_stop_time = 0;
    reg         rd_running_q = 1'b0;
    integer     reads = 0;
    integer     accepted = 0;

    // traffic knobs
    integer wr_rate = 70;
    integer rd_rate = 70;
    reg     traffic = 1'b0;
    reg     drain = 1'b0;
    reg     force_write = 1'b0;
    reg     force_read = 1'b0;
    integer frame_words = 0;

    integer i;
    reg [ADDR_BITS:0] unread;

    // write side: sample at the edge, drive the next cycle with NBAs
    always @(posedge wr_clk) begin
        // no transfer while the own side is in reset
        if (wr_rst && wr_ready)
            fail("wr_ready high while wr_rst is asserted", 0);
        else if (!wr_running && wr_ready)
            fail("wr_ready high while the write side is not running", 0);

        // The free count is the writer's credit. It must never exceed the
        // entries the read side has really freed, less the write that the
        // count cannot see yet.
        unread = dut.wptr_fill - dut.rptr;
        if (wr_running && wr_free + unread > (1 << ADDR_BITS) - 1)
            fail("free count above the free entries less one", wr_free);

        if (wr_running && !wr_running_q) begin
            wr_interval = wr_interval + 1;
            interval_start[wr_interval] = $time;
            interval_first = next_word;
        end
        if (!wr_running && wr_running_q) begin
            // uncommitted words of the ended interval can never be published
            for (i = pending_first; i < next_word; i = i + 1)
                if (word_state[i] == W_PENDING)
                    word_state[i] = W_ABORTED;
            pending_first = next_word;
        end
        wr_running_q = wr_running;

        if (wr_valid && wr_ready) begin
            if (wr_data !== encode(next_word))
                fail("testbench write data out of step", next_word);
            word_state[next_word] = COMMIT ? W_PENDING : W_COMMITTED;
            word_interval[next_word] = wr_interval;
            next_word = next_word + 1;
            accepted = accepted + 1;
        end

        if (COMMIT && (wr_commit || wr_abort)) begin
            for (i = pending_first; i < next_word; i = i + 1)
                if (word_state[i] == W_PENDING)
                    word_state[i] = !wr_running ? W_UNSURE : wr_abort ? W_ABORTED : W_COMMITTED;
            pending_first = next_word;
        end

        // next cycle
        wr_valid  <= (traffic && !drain && rand_below(100) < wr_rate) || force_write;
        wr_data   <= encode(next_word);
        wr_commit <= 1'b0;
        wr_abort  <= 1'b0;
        if (COMMIT && traffic) begin
            frame_words = frame_words + 1;
            if (drain || frame_words > rand_below(8)) begin
                frame_words = 0;
                if (!drain && rand_below(6) == 0)
                    wr_abort <= 1'b1;
                else
                    wr_commit <= 1'b1;
            end
        end
    end

    // read side
    integer value;
    integer first_interval;

    always @(posedge rd_clk) begin
        if (rd_rst && rd_valid)
            fail("rd_valid high while rd_rst is asserted", 0);
        else if (!rd_running && rd_valid)
            fail("rd_valid high while the read side is not running", 0);

        if (!rd_running && rd_running_q) begin
            rd_stopped_since = 1'b1;
            rd_stop_time = $time;
        end
        rd_running_q = rd_running;

        if (rd_valid && rd_ready) begin
            value = rd_data[19:0];
            reads = reads + 1;
            if (^rd_data === 1'bx)
                fail("unknown bits in read data", 0);
            else if (rd_data !== encode(value))
                fail("corrupted word", value);
            else if (value >= next_word)
                fail("word never written", value);
            else if (value <= last_read)
                fail(value == last_read ? "duplicated word" : "stale word from an earlier lap", value);
            else begin
                case (word_state[value])
                    W_ABORTED: fail("aborted or flushed word read", value);
                    W_PENDING: fail("uncommitted word read", value);
                    default: ;
                endcase
                // stale across a flush of the write side
                if (word_interval[value] < wr_interval &&
                    interval_start[word_interval[value] + 1] < $time)
                    fail("word from before a write-side flush read after it", value);
                // stale across a flush of the read side
                if (rd_running && rd_stopped_since && interval_start[word_interval[value]] <= rd_stop_time - 2 * wr_half)
                    fail("word from before a read-side flush read after it", value);
                word_state[value] = W_READ;
                last_read = value;
            end
        end

        rd_ready <= (traffic && rand_below(100) < rd_rate) || drain || force_read;
    end

    // reset helpers: asserted at any point inside a cycle, released on the own edge
    task automatic assert_wr_reset;
        begin
            @(posedge wr_clk);
            #((wr_half * (10 + rand_below(70))) / 50);
            wr_rst = 1'b1;
        end
    endtask

    task automatic assert_rd_reset;
        begin
            @(posedge rd_clk);
            #((rd_half * (10 + rand_below(70))) / 50);
            rd_rst = 1'b1;
        end
    endtask

    // the first cycle after the release offers a transfer on both ports
    task automatic release_wr_reset;
        begin
            @(posedge wr_clk);
            wr_rst <= 1'b0;
            force_write <= 1'b1;
            @(posedge wr_clk);
            force_write <= 1'b0;
        end
    endtask

    task automatic release_rd_reset;
        begin
            @(posedge rd_clk);
            rd_rst <= 1'b0;
            force_read <= 1'b1;
            @(posedge rd_clk);
            force_read <= 1'b0;
        end
    endtask

    task automatic wait_cycles(input integer count);
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                #(2 * (wr_half > rd_half ? wr_half : rd_half));
        end
    endtask

    integer scenario;
    integer length;
    integer stall;
    integer live_missing;
    integer last_interval;
    integer w;
    integer scenario_count [0:4];

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (w = 0; w < 5; w = w + 1)
            scenario_count[w] = 0;
        interval_start[0] = 0;

        // chip reset
        #20000;
        chip_rst = 1'b0;
        @(posedge wr_clk);
        wr_rst <= 1'b0;
        @(posedge rd_clk);
        rd_rst <= 1'b0;
        wait_cycles(12);

        for (trial = 0; trial < TRIALS; trial = trial + 1) begin
            // clock ratio from 1:8 to 8:1, period 2 ns to 16 ns
            wr_half = 1000 + rand_below(7000);
            rd_half = 1000 + rand_below(7000);
            wr_rate = 20 + rand_below(81);
            rd_rate = 20 + rand_below(81);
            traffic = 1'b1;
            wait_cycles(5 + rand_below(60));

            scenario = rand_below(5);
            scenario_count[scenario] = scenario_count[scenario] + 1;
            length = 1 + rand_below(12);
            case (scenario)
                0: begin
                    assert_wr_reset;
                    repeat (length) @(posedge wr_clk);
                    release_wr_reset;
                end
                1: begin
                    assert_rd_reset;
                    repeat (length) @(posedge rd_clk);
                    release_rd_reset;
                end
                2: begin
                    // write side first, read side one of its cycles later
                    assert_wr_reset;
                    assert_rd_reset;
                    fork
                        begin repeat (length) @(posedge wr_clk); release_wr_reset; end
                        begin repeat (length + 1) @(posedge rd_clk); release_rd_reset; end
                    join
                end
                3: begin
                    // read side first, write side one of its cycles later
                    assert_rd_reset;
                    assert_wr_reset;
                    fork
                        begin repeat (length) @(posedge rd_clk); release_rd_reset; end
                        begin repeat (length + 1) @(posedge wr_clk); release_wr_reset; end
                    join
                end
                default: begin
                    // both in one instant, released a cycle apart either way
                    @(posedge wr_clk);
                    #(wr_half / 3);
                    wr_rst = 1'b1;
                    rd_rst = 1'b1;
                    stall = rand_below(2);
                    fork
                        begin repeat (length + stall) @(posedge wr_clk); release_wr_reset; end
                        begin repeat (length + 1 - stall) @(posedge rd_clk); release_rd_reset; end
                    join
                end
            endcase

            // traffic after the reset, then a drain
            wait_cycles(5 + rand_below(60));
            drain = 1'b1;
            wait_cycles(3 * (1 << ADDR_BITS) + 40);

            if (!wr_running || !rd_running)
                fail("a side did not resume after the reset", {wr_running, rd_running});

            // every committed word of the running interval has arrived
            live_missing = 0;
            for (w = interval_first; w < next_word; w = w + 1)
                if (word_state[w] == W_COMMITTED)
                    live_missing = live_missing + 1;
            if (live_missing != 0)
                fail("committed words written after the reset never arrived", live_missing);

            drain = 1'b0;
            traffic = 1'b0;
            wait_cycles(4);
        end

        $display("tb_fifo_solo_reset: COMMIT=%0d trials %0d, words accepted %0d, read %0d, scenarios %0d %0d %0d %0d %0d",
                 COMMIT, TRIALS, accepted, reads, scenario_count[0], scenario_count[1],
                 scenario_count[2], scenario_count[3], scenario_count[4]);
        if (errors == 0 && reads > TRIALS)
            $display("tb_fifo_solo_reset: PASS");
        else begin
            for (w = 0; w < kinds; w = w + 1)
                $display("tb_fifo_solo_reset: %0d x %0s", kind_count[w], kind_name[w]);
            $display("tb_fifo_solo_reset: FAIL, %0d errors", errors);
            $fatal(1, "fifo_solo_reset_stale failed");
        end
        $finish;
    end

endmodule
