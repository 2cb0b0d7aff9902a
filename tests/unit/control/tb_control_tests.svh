// test procedures of tb_control, included inside the module

task automatic test_rates();
    real    rates [0:4];
    reg [31:0] value;
    rates[0] = 40.0;
    rates[1] = 40.7;
    rates[2] = 50.0;
    rates[3] = 83.3;
    rates[4] = 500.0;
    for (int r = 0; r < 5; r++) begin
        half_period = rates[r];
        clear_status();
        expect_reg(ID, 32'h544D0001, $sformatf("ID at half period %0.1f ns", half_period));
        write_reg(SCRATCH, 32'hA5C3_0F00 + r);
        expect_reg(SCRATCH, 32'hA5C3_0F00 + r, "scratch");
        write_reg(SCRATCH, ~(32'hA5C3_0F00 + r));
        expect_reg(SCRATCH, ~(32'hA5C3_0F00 + r), "scratch inverted");
        write_reg(HIGH_WM, 32'd700 + r);
        expect_reg(HIGH_WM, 32'd700 + r, "core register");
        expect_reg(LOW_WM, 32'd512, "core register default");
        read_reg(STATUS, value);
        check(value[19:16] == 4'd0, $sformatf("no access fault at half period %0.1f ns (%08x)",
                                              half_period, value));
    end
    half_period = 40.0;
    write_reg(HIGH_WM, 32'd768);
    write_reg(SCRATCH, 32'd0);
endtask

task automatic test_reset_values();
    reg [31:0] value;
    expect_reg(ID, 32'h544D0001, "ID");
    expect_reg(SCRATCH, 32'd0, "SCRATCH reset");
    expect_reg(STATUS, 32'h00001007, "STATUS reset");
    expect_reg(ALERT_CAUSE, 32'd0, "ALERT_CAUSE reset");
    expect_reg(ALERT_MASK, 32'd0, "ALERT_MASK reset");
    expect_reg(SOFT_RESET, 32'd0, "SOFT_RESET reset");
    expect_reg(FL_COMMAND, 32'd0, "FLASH_COMMAND reset");
    expect_reg(FL_ADDRESS, 32'd0, "FLASH_ADDRESS reset");
    expect_reg(FL_STATUS, 32'd0, "FLASH_STATUS reset");
    expect_reg(FL_UNLOCK, 32'd0, "FLASH_UNLOCK reset");
    expect_reg(16'h0006, 32'd0, "reserved ctrl");
    expect_reg(16'h0014, 32'd0, "reserved ctrl");
    expect_reg(16'h0080, 32'd0, "reserved ctrl");
    expect_reg(16'h00D3, 32'd0, "reserved ctrl, bridge alias");
    expect_reg(16'h1000, 32'd0, "unmapped");
    expect_reg(16'hFFFF, 32'd0, "unmapped");

    expect_reg(HIGH_WM, 32'd768, "HIGH_WATERMARK reset");
    expect_reg(LOW_WM, 32'd512, "LOW_WATERMARK reset");
    expect_reg(REPLAY, 32'd2048, "REPLAY_TIMEOUT reset");
    expect_reg(SCRUB_EN, 32'd0, "SCRUB_ENABLE reset");
    expect_reg(SCRUB_INT, 32'd1024, "SCRUB_INTERVAL reset");
    expect_reg(ECC_INJECT, 32'd0, "ECC_INJECT reset");
    expect_reg(SNAPSHOT, 32'd0, "SNAPSHOT count reset");
    expect_reg(LINK_STATUS, 32'h000000A0, "LINK_STATUS");
    expect_reg(PB_BLOCKS, 32'd64, "PAYLOAD_BLOCKS");
    expect_reg(TOKENS + 0, 32'd101, "TOKENS_IN_USE_0");
    expect_reg(TOKENS + 1, 32'd202, "TOKENS_IN_USE_1");
    expect_reg(TOKENS + 2, 32'd303, "TOKENS_IN_USE_2");
    expect_reg(TOKENS + 3, 32'd1016, "TOKENS_IN_USE_3");
    expect_reg(QUEUES + 0, {16'd10, 16'd1}, "QUEUE_COUNT_0");
    expect_reg(QUEUES + 1, {16'd20, 16'd2}, "QUEUE_COUNT_1");
    expect_reg(QUEUES + 2, {16'd30, 16'd3}, "QUEUE_COUNT_2");
    expect_reg(QUEUES + 3, {16'd1016, 16'd2032}, "QUEUE_COUNT_3");
    expect_reg(FREE_ROWS + 0, {16'd70, 16'd7}, "FREE_ROWS_0");
    expect_reg(FREE_ROWS + 1, {16'd60, 16'd6}, "FREE_ROWS_1");
    expect_reg(FREE_ROWS + 2, {16'd50, 16'd5}, "FREE_ROWS_2");
    expect_reg(FREE_ROWS + 3, {16'd2, 16'd256}, "FREE_ROWS_3");
    expect_reg(LOG_STATUS, 32'd0, "ERRLOG_STATUS reset");
    expect_reg(LOG_LOST, 32'd0, "ERRLOG_LOST reset");
    expect_reg(LOG_CODE, 32'd0, "ERRLOG_CODE reset");
    expect_reg(LOG_INFO, 32'd0, "ERRLOG_INFO reset");
    expect_reg(LOG_TIME, 32'd0, "ERRLOG_TIME reset");
    for (int i = 0; i < 64; i++)
        expect_reg(COUNTERS + i, 32'd0, $sformatf("counter %0d reset", i));
    expect_reg(16'h0106, 32'd0, "reserved core");
    expect_reg(16'h0113, 32'd0, "reserved core");
    expect_reg(16'h0126, 32'd0, "reserved core");
    expect_reg(16'h0240, 32'd0, "reserved core");
    expect_reg(16'h0FFF, 32'd0, "reserved core");
    read_reg(TIMESTAMP, value);
    check(value != 0, "TIMESTAMP runs");

    check(high_watermark == 11'd768 && low_watermark == 11'd512, "watermark outputs at reset");
    check(replay_timeout == 16'd2048 && !scrub_enable && scrub_interval == 16'd1024,
          "replay and scrub outputs at reset");
    check(flash_wp_n == 1'b0 && flash_hold_n == 1'b1 && flash_cs_n == 1'b1, "flash pins at reset");
    check(alert_n == 1'b1, "alert released at reset");
endtask

task automatic test_register_access();
    reg [31:0] value;
    reg [31:0] words [0:63];
    integer    injected;

    // ctrl
    write_reg(SCRATCH, 32'hFFFFFFFF);
    expect_reg(SCRATCH, 32'hFFFFFFFF, "SCRATCH ones");
    write_reg(SCRATCH, 32'h00000000);
    expect_reg(SCRATCH, 32'h00000000, "SCRATCH zeros");
    write_reg(ALERT_MASK, 32'hFFFFFFFF);
    expect_reg(ALERT_MASK, 32'h0000003F, "ALERT_MASK width");
    write_reg(ALERT_MASK, 32'h00000015);
    expect_reg(ALERT_MASK, 32'h00000015, "ALERT_MASK value");
    write_reg(ALERT_MASK, 32'd0);
    write_reg(ID, 32'h12345678);
    expect_reg(ID, 32'h544D0001, "ID read-only");
    write_reg(FL_ADDRESS, 32'hFFFFFFFF);
    expect_reg(FL_ADDRESS, 32'h00FFFFFF, "FLASH_ADDRESS width");
    write_reg(FL_ADDRESS, 32'h00ABCDEF);
    expect_reg(FL_ADDRESS, 32'h00ABCDEF, "FLASH_ADDRESS value");
    write_reg(FL_UNLOCK, UNLOCK_KEY);
    expect_reg(FL_UNLOCK, 32'd1, "FLASH_UNLOCK key");
    expect_reg(FL_STATUS, 32'h00000100, "FLASH_STATUS unlocked");
    write_reg(FL_UNLOCK, UNLOCK_KEY ^ 32'h1);
    expect_reg(FL_UNLOCK, 32'd0, "FLASH_UNLOCK wrong key locks");
    for (int i = 0; i < 64; i++) begin
        words[i] = $urandom;
        write_reg(FL_BUFFER + i, words[i]);
    end
    for (int i = 0; i < 64; i++)
        expect_reg(FL_BUFFER + i, words[i], $sformatf("FLASH_BUFFER word %0d", i));

    // core
    write_reg(HIGH_WM, 32'hFFFFFFFF);
    expect_reg(HIGH_WM, 32'h7FF, "HIGH_WATERMARK width");
    check(high_watermark == 11'h7FF, "high_watermark output");
    write_reg(LOW_WM, 32'h00000123);
    expect_reg(LOW_WM, 32'h123, "LOW_WATERMARK");
    check(low_watermark == 11'h123, "low_watermark output");
    write_reg(REPLAY, 32'hFFFF1234);
    expect_reg(REPLAY, 32'h1234, "REPLAY_TIMEOUT");
    check(replay_timeout == 16'h1234, "replay_timeout output");
    write_reg(SCRUB_EN, 32'hFFFFFFFF);
    expect_reg(SCRUB_EN, 32'h1, "SCRUB_ENABLE");
    check(scrub_enable, "scrub_enable output");
    write_reg(SCRUB_INT, 32'h0000BEEF);
    expect_reg(SCRUB_INT, 32'hBEEF, "SCRUB_INTERVAL");
    check(scrub_interval == 16'hBEEF, "scrub_interval output");

    for (int s = 0; s < 4; s++) begin
        injected = inject_seen[s];
        value = (32'd1 << 16) | (s << 12) | (32'd1 << 8) | (32'h55 - s);
        write_reg(ECC_INJECT, value);
        expect_reg(ECC_INJECT, value, $sformatf("ECC_INJECT slice %0d", s));
        check(inject_seen[s] == injected + 1, $sformatf("one inject pulse on slice %0d", s));
        check(ecc_inject_store && ecc_inject_sticky && ecc_inject_bit == 7'h55 - s,
              "inject fields");
    end
    check(inject_seen[0] + inject_seen[1] + inject_seen[2] + inject_seen[3] == 4, "inject pulses total");
    write_reg(ECC_INJECT, 32'h00000003);
    expect_reg(ECC_INJECT, 32'h00000003, "ECC_INJECT clear");
    check(!ecc_inject_store && !ecc_inject_sticky, "inject fields cleared");

    write_reg(LOG_LOST, 32'd5);
    expect_reg(LOG_LOST, 32'd5, "ERRLOG_LOST write");
    write_reg(LOG_LOST, 32'd0);
    write_reg(LINK_STATUS, 32'hFFFFFFFF);
    expect_reg(LINK_STATUS, 32'h000000A0, "LINK_STATUS read-only");

    write_reg(COUNTERS + 9, 32'd12345);
    write_reg(COUNTERS + 50, 32'hFFFFFFFF);
    expect_reg(COUNTERS + 9, 32'd0, "counter reads the shadow before a snapshot");
    write_reg(SNAPSHOT, 32'd0);
    expect_reg(COUNTERS + 9, 32'd12345, "counter write through snapshot");
    expect_reg(COUNTERS + 50, 32'hFFFFFFFF, "counter write through snapshot");
    expect_reg(SNAPSHOT, 32'd1, "snapshot count");
    write_reg(COUNTERS + 9, 32'd0);
    write_reg(COUNTERS + 50, 32'd0);
    write_reg(SNAPSHOT, 32'd0);

    // defaults back
    write_reg(HIGH_WM, 32'd768);
    write_reg(LOW_WM, 32'd512);
    write_reg(REPLAY, 32'd2048);
    write_reg(SCRUB_EN, 32'd0);
    write_reg(SCRUB_INT, 32'd1024);
    read_reg(STATUS, value);
    check(value[19:16] == 4'd0, "no access fault during register test");
endtask

task automatic test_cut_frames();
    reg [31:0] value;
    integer    cuts [0:10];
    cuts = '{1, 4, 7, 8, 9, 16, 23, 24, 25, 40, 55};
    write_reg(SCRATCH, 32'h11111111);
    clear_status();
    for (int i = 0; i < 11; i++) begin
        spi_frame(CMD_WRITE, SCRATCH, 32'h22222222, cuts[i], value);
        read_reg(STATUS, value);
        check(value[18], $sformatf("frame error after a write cut at %0d bits", cuts[i]));
        check(value[19] == 0 && value[17:16] == 0, "only the frame error");
        expect_reg(SCRATCH, 32'h11111111, $sformatf("write cut at %0d bits not applied", cuts[i]));
        clear_status();
    end
    spi_frame(CMD_WRITE, HIGH_WM, 32'd100, 55, value);
    expect_reg(HIGH_WM, 32'd768, "core write cut at 55 bits not applied");
    for (int i = 0; i < 11; i++) begin
        spi_frame(CMD_READ, ID, 32'd0, cuts[i] + 8, value);
        read_reg(STATUS, value);
        check(value[18], $sformatf("frame error after a read cut at %0d bits", cuts[i] + 8));
        clear_status();
    end
    spi_frame(CMD_WRITE, SCRATCH, 32'h33333333, 0, value);
    read_reg(STATUS, value);
    check(value[19:16] == 0, "empty frame ignored");
    spi_frame(CMD_WRITE, SCRATCH, 32'h44444444, 64, value);
    expect_reg(SCRATCH, 32'h44444444, "long write frame applied");
    read_reg(STATUS, value);
    check(value[19:16] == 0, "long write frame is not an error");
    write_reg(SCRATCH, 32'd0);
endtask

task automatic test_unknown_command();
    reg [31:0] value;
    reg [7:0]  commands [0:3];
    commands = '{8'h00, 8'h03, 8'h81, 8'hFF};
    write_reg(SCRATCH, 32'h5A5A5A5A);
    clear_status();
    for (int i = 0; i < 4; i++) begin
        spi_frame(commands[i], SCRATCH, 32'h12345678, 64, value);
        check(value == 32'd0, "MISO stays low on an unknown command");
        read_reg(STATUS, value);
        check(value[19] && !value[18], $sformatf("command error only, command %02x (%08x)",
                                                  commands[i], value));
        expect_reg(SCRATCH, 32'h5A5A5A5A, "unknown command writes nothing");
        clear_status();
    end
    spi_frame(8'h41, SCRATCH, 32'h12345678, 5, value);
    read_reg(STATUS, value);
    check(value[18] && !value[19], "command cut before its last bit is a frame error");
    clear_status();
    write_reg(SCRATCH, 32'd0);
endtask

task automatic test_core_in_reset();
    reg [31:0] value;
    clear_status();
    core_hold = 1;
    #1000;
    read_reg(STATUS, value);
    check(value[11] && !value[12], $sformatf("STATUS shows the core in reset (%08x)", value));
    expect_reg(HIGH_WM, REFUSED_WORD, "core read during reset");
    read_reg(STATUS, value);
    check(value[17] && !value[16], "refused flag after a read");
    clear_status();
    write_reg(HIGH_WM, 32'd100);
    read_reg(STATUS, value);
    check(value[17], "refused flag after a write");
    clear_status();
    write_reg(SCRATCH, 32'h0BADF00D);
    expect_reg(SCRATCH, 32'h0BADF00D, "ctrl registers work while the core is in reset");
    core_hold = 0;
    wait_core_ready();
    expect_reg(HIGH_WM, 32'd768, "write during reset was dropped");
    write_reg(HIGH_WM, 32'd100);
    expect_reg(HIGH_WM, 32'd100, "core write after reset");
    write_reg(HIGH_WM, 32'd768);
    read_reg(STATUS, value);
    check(value[17:16] == 0 && value[12] && !value[11], "clean status after the core reset");
    write_reg(SCRATCH, 32'd0);
endtask

// The core leaves reset at every offset around the point where the ctrl side
// decides to issue, so the first possible access after the release is hit.
task automatic test_reset_edge_sweep();
    reg [31:0] value;
    reg [31:0] status;
    integer    refused;
    integer    served;
    real       decision;
    refused = 0;
    served  = 0;
    // the read issues after the 24th rising edge, the write after the 56th
    for (int pass = 0; pass < 2; pass++) begin
        decision = 60.0 + (pass == 0 ? 23.0 : 55.0) * 2.0 * half_period + half_period;
        for (int offset = -400; offset <= 100; offset += (pass == 0 ? 10 : 20)) begin
            clear_status();
            core_hold = 1;
            #400;
            @(posedge ctrl_clk);
            fork
                begin
                    if (pass == 0)
                        read_reg(HIGH_WM, value);
                    else
                        write_reg(HIGH_WM, 32'd300);
                end
                begin
                    #(decision + offset);
                    core_hold = 0;
                end
            join
            wait_core_ready();
            read_reg(STATUS, status);
            if (pass == 1)
                read_reg(HIGH_WM, value);
            if (status[17]) begin
                refused = refused + 1;
                check(value == (pass == 0 ? REFUSED_WORD : 32'd768),
                      $sformatf("refused access at offset %0d ns, pass %0d: %08x", offset, pass, value));
            end else begin
                served = served + 1;
                check(value == (pass == 0 ? 32'd768 : 32'd300),
                      $sformatf("served access at offset %0d ns, pass %0d: %08x", offset, pass, value));
            end
            check(status[16] == 0, $sformatf("no late flag at offset %0d ns", offset));
            expect_reg(LOW_WM, 32'd512, "bus consistent after the sweep step");
        end
    end
    check(refused > 10 && served > 10, $sformatf("sweep saw both outcomes (%0d refused, %0d served)",
                                                 refused, served));
    write_reg(HIGH_WM, 32'd768);
    clear_status();
endtask

task automatic test_late_read();
    reg [31:0] value;
    write_reg(HIGH_WM, 32'h155);
    clear_status();
    core_clock_on = 0;
    #200;
    expect_reg(HIGH_WM, LATE_WORD, "read with the core clock stopped");
    read_reg(STATUS, value);
    check(value[16] && !value[17], "late flag");
    clear_status();
    write_reg(HIGH_WM, 32'h0AA);
    expect_reg(LOW_WM, LATE_WORD, "read behind a held write");
    read_reg(STATUS, value);
    check(value[16], "late flag for a crowded access");
    core_clock_on = 1;
    #2000;
    expect_reg(HIGH_WM, 32'h0AA, "held write completed after the clock returned");
    expect_reg(LOW_WM, 32'd512, "bus consistent after a late read");
    clear_status();
    write_reg(HIGH_WM, 32'd768);
    read_reg(STATUS, value);
    check(value[19:16] == 0, "flags clear after the late test");
endtask

task automatic compare_counters(input string what);
    reg [31:0] value;
    for (int i = 0; i < 64; i++) begin
        read_reg(COUNTERS + i, value);
        check(value == model_shadow[i][31:0],
              $sformatf("%s: counter %0d is %0d, model %0d", what, i, value, model_shadow[i]));
    end
endtask

task automatic test_snapshot();
    reg [31:0] count;
    reg [31:0] first;
    clear_status();
    read_reg(SNAPSHOT, count);
    event_percent = 30;
    events_on = 1;
    #3000;
    write_reg(SNAPSHOT, 32'd0);
    compare_counters("first snapshot");
    read_reg(COUNTERS + 0, first);
    check(first > 100, "events were counted");
    write_reg(SNAPSHOT, 32'd0);
    compare_counters("second snapshot");
    expect_reg(SNAPSHOT, count + 2, "snapshot count");
    events_on = 0;
    #200;
    read_reg(STATUS, count);
    check(count[17:16] == 2'b00, $sformatf("no late or refused access around snapshots (%08x)", count));
endtask

task automatic test_counter_write_race();
    integer hits;
    hits = 0;
    event_percent = 100;
    events_on = 1;
    #200;
    fork
        write_reg(COUNTERS + 8, 32'd1000);
        begin
            do @(posedge core_clk); while (!(core.counter_write && core.counter_index == 8));
            check(core.event_q[8] == 1'b1, "an event is counted in the write cycle");
            #1;
            check(core.lane[8].accumulator == 6'd1,
                  $sformatf("event of the write cycle kept: %0d", core.lane[8].accumulator));
            hits = 1;
        end
    join
    check(hits == 1, "write cycle observed");
    write_reg(SNAPSHOT, 32'd0);
    events_on = 0;
    event_percent = 30;
    compare_counters("snapshot after the write race");
endtask

task automatic pulse_errors(input [7:0] mask, input [7:0] code, input [31:0] info);
    @(negedge core_clk);
    err_valid = mask;
    for (int s = 0; s < 8; s++) begin
        err_code[8*s +: 8]  = code + s;
        err_info[32*s +: 32] = info + s;
    end
    @(negedge core_clk);
    err_valid = 8'd0;
endtask

task automatic pop_entry(output [31:0] code, output [31:0] info, output [31:0] stamp);
    write_reg(LOG_POP, 32'd0);
    read_reg(LOG_CODE, code);
    read_reg(LOG_INFO, info);
    read_reg(LOG_TIME, stamp);
endtask

task automatic test_error_log();
    reg [31:0] code;
    reg [31:0] info;
    reg [31:0] stamp;
    reg [31:0] last_stamp;
    reg [31:0] value;
    clear_status();
    write_reg(ALERT_CAUSE, 32'h3F);

    // one entry
    pulse_errors(8'b0000_1000, 8'h30, 32'hCAFE0000);
    #200;
    expect_reg(LOG_STATUS, 32'd1, "one entry");
    check(alert_n == 1'b0, "alert on a pending entry");
    pop_entry(code, info, stamp);
    expect_word(code, 32'h80000333, "entry code and source");
    expect_word(info, 32'hCAFE0003, "entry info");
    check(stamp != 0, "entry timestamp");
    expect_reg(LOG_STATUS, 32'd0, "log empty");
    pop_entry(code, info, stamp);
    expect_word(code, 32'd0, "pop on empty gives no valid entry");
    check(alert_n == 1'b1, "alert released");

    // all sources at once
    pulse_errors(8'hFF, 8'h40, 32'h11110000);
    #200;
    expect_reg(LOG_STATUS, 32'd8, "eight entries");
    last_stamp = 0;
    for (int s = 0; s < 8; s++) begin
        pop_entry(code, info, stamp);
        expect_word(code, 32'h80000000 | (s << 8) | (8'h40 + s), $sformatf("priority order, source %0d", s));
        expect_word(info, 32'h11110000 + s, "info");
        if (s > 0)
            check(stamp == last_stamp + 1, "one entry per cycle");
        last_stamp = stamp;
    end
    expect_reg(LOG_LOST, 32'd0, "nothing lost");

    // a busy source keeps its older entry
    @(negedge core_clk);
    err_valid = 8'b11;
    err_code  = {48'd0, 8'h21, 8'h20};
    err_info  = {192'd0, 32'hB1, 32'hA1};
    @(negedge core_clk);
    err_code  = {48'd0, 8'h23, 8'h22};
    err_info  = {192'd0, 32'hB2, 32'hA2};
    @(negedge core_clk);
    err_valid = 8'd0;
    #200;
    expect_reg(LOG_STATUS, 32'd3, "three entries kept");
    expect_reg(LOG_LOST, 32'd1, "one lost at the holding register");
    pop_entry(code, info, stamp);
    check(code == 32'h80000020 && info == 32'hA1, "first of source 0");
    pop_entry(code, info, stamp);
    check(code == 32'h80000022 && info == 32'hA2, "second of source 0");
    pop_entry(code, info, stamp);
    check(code == 32'h80000121 && info == 32'hB1, "older entry of source 1");
    write_reg(LOG_LOST, 32'd0);

    // overflow
    for (int i = 0; i < 100; i++) begin
        @(negedge core_clk);
        err_valid = 8'd1 << (i % 8);
        err_code[8*(i % 8) +: 8]   = i;
        err_info[32*(i % 8) +: 32] = 32'h5000_0000 + i;
        @(negedge core_clk);
        err_valid = 8'd0;
    end
    #200;
    expect_reg(LOG_STATUS, 32'h00000140, "log full");
    expect_reg(LOG_LOST, 32'd36, "entries lost on overflow");
    read_reg(ALERT_CAUSE, value);
    check(value[1:0] == 2'b11, "pending and lost causes");
    last_stamp = 0;
    for (int i = 0; i < 64; i++) begin
        pop_entry(code, info, stamp);
        check(code == (32'h80000000 | ((i % 8) << 8) | i) && info == 32'h5000_0000 + i,
              $sformatf("overflow entry %0d: %08x %08x", i, code, info));
        check(stamp > last_stamp, "timestamps rise");
        last_stamp = stamp;
    end
    expect_reg(LOG_STATUS, 32'd0, "log drained");
    read_reg(ALERT_CAUSE, value);
    check(value[1:0] == 2'b10, "lost cause stays until cleared");
    check(alert_n == 1'b0, "alert while entries were lost");
    write_reg(LOG_LOST, 32'd0);
    #200;
    check(alert_n == 1'b1, "alert released after the lost count is cleared");
endtask

task automatic test_alert();
    reg [31:0] value;
    clear_status();
    write_reg(ALERT_CAUSE, 32'h3F);
    check(alert_n == 1'b1, "no alert");

    link_up = 1;
    #200;
    read_reg(STATUS, value);
    check(value[4], "link up in STATUS");
    expect_reg(LINK_STATUS, 32'h000000A1, "link up in LINK_STATUS");
    link_up = 0;
    #200;
    expect_reg(ALERT_CAUSE, 32'h4, "link lost cause");
    check(alert_n == 1'b0, "alert on link loss");
    write_reg(ALERT_MASK, 32'h4);
    #100;
    check(alert_n == 1'b1, "masked cause");
    write_reg(ALERT_MASK, 32'h0);
    #100;
    check(alert_n == 1'b0, "unmasked cause");
    write_reg(ALERT_CAUSE, 32'h4);
    #100;
    check(alert_n == 1'b1, "cause cleared");

    pll_sdram_lock = 0;
    #200;
    read_reg(STATUS, value);
    check(value[2:0] == 3'b101, "sdram PLL unlocked in STATUS");
    pll_sdram_lock = 1;
    expect_reg(ALERT_CAUSE, 32'h8, "PLL unlock cause");
    write_reg(ALERT_CAUSE, 32'h8);

    spi_frame(8'h77, SCRATCH, 32'd0, 56, value);
    expect_reg(ALERT_CAUSE, 32'h10, "access fault cause");
    check(alert_n == 1'b0, "alert on an access fault");
    clear_status();
    expect_reg(ALERT_CAUSE, 32'h0, "access fault cleared through STATUS");
    check(alert_n == 1'b1, "alert released");
endtask

// flash tasks
task automatic flash_command(input [31:0] word);
    reg [31:0] value;
    integer    polls;
    write_reg(FL_COMMAND, word);
    polls = 0;
    do begin
        read_reg(FL_STATUS, value);
        polls = polls + 1;
    end while (value[0] && polls < 200);
    check(!value[0], "bridge finished");
endtask

function automatic [31:0] flash_word(input [7:0] opcode, input bit with_address,
                                     input bit read_back, input integer length);
    flash_word = opcode | (with_address << 8) | (read_back << 10) | (length << 16);
endfunction

task automatic flash_wait_ready();
    reg [31:0] value;
    integer    polls;
    polls = 0;
    do begin
        flash_command(flash_word(8'h05, 0, 1, 1));
        read_reg(FL_BUFFER, value);
        polls = polls + 1;
    end while (value[0] && polls < 100);
    check(!value[0], "flash ready");
endtask

task automatic flash_read_check(input [23:0] address, input integer length, input string what);
    reg [31:0] value;
    reg [7:0]  want;
    integer    bad;
    write_reg(FL_ADDRESS, address);
    flash_command(flash_word(8'h03, 1, 1, length));
    bad = 0;
    for (int w = 0; w < (length + 3) / 4; w++) begin
        read_reg(FL_BUFFER + w, value);
        for (int b = 0; b < 4 && 4 * w + b < length; b++) begin
            want = flash.peek(address + 4 * w + b);
            if (value[8*b +: 8] !== want) begin
                if (bad < 4)
                    $display("  byte %0d: %02x, flash holds %02x", 4 * w + b, value[8*b +: 8], want);
                bad = bad + 1;
            end
        end
    end
    check(bad == 0, $sformatf("%s: %0d bytes differ", what, bad));
endtask

task automatic fill_buffer(input [7:0] seed);
    for (int w = 0; w < 64; w++)
        write_reg(FL_BUFFER + w, {seed + 8'(4 * w + 3), seed + 8'(4 * w + 2),
                                  seed + 8'(4 * w + 1), seed + 8'(4 * w)});
endtask

task automatic expect_refused(input [31:0] word, input [31:0] address, input string what);
    reg [31:0] value;
    integer    selects;
    write_reg(FL_ADDRESS, address);
    write_reg(FL_STATUS, 32'hE);
    selects = flash_selects;
    write_reg(FL_COMMAND, word);
    read_reg(FL_STATUS, value);
    expect_word(value, 32'h00000006, $sformatf("%s refused, FLASH_STATUS", what));
    check(flash_selects == selects, $sformatf("%s never reached the flash", what));
    write_reg(FL_STATUS, 32'hE);
endtask

// seeded flash contents
function automatic [7:0] seeded(input [23:0] address);
    seeded = 8'(address * 7 + address[23:12] * 13 + 3);
endfunction

task automatic seed_flash(input [23:0] from, input integer count);
    for (int i = 0; i < count; i++)
        flash.poke(from + i, seeded(from + 24'(i)));
endtask

task automatic expect_seeded(input [23:0] from, input integer count, input string what);
    integer bad;
    bad = 0;
    for (int i = 0; i < count; i++)
        if (flash.peek(from + i) !== seeded(from + 24'(i)))
            bad = bad + 1;
    check(bad == 0, $sformatf("%s, %0d bytes changed", what, bad));
endtask

task automatic expect_erased(input [23:0] from, input integer count, input string what);
    integer bad;
    bad = 0;
    for (int i = 0; i < count; i++)
        if (flash.peek(from + i) !== 8'hFF)
            bad = bad + 1;
    check(bad == 0, $sformatf("%s, %0d bytes not erased", what, bad));
endtask

task automatic locked_erase(input [7:0] opcode, input [23:0] address, input string what);
    reg [31:0] value;
    integer    erases;
    erases = flash.erases;
    write_reg(FL_STATUS, 32'hE);
    flash_command(flash_word(8'h06, 0, 0, 0));
    write_reg(FL_ADDRESS, address);
    flash_command(flash_word(opcode, 1, 0, 0));
    read_reg(FL_STATUS, value);
    check(!value[2] && flash_wp_n == 1'b0, $sformatf("%s accepted while locked (%08x)", what, value));
    flash_wait_ready();
    check(flash.erases == erases + 1, $sformatf("%s reached the flash", what));
endtask

task automatic test_flash();
    reg [31:0] value;
    integer    polls;
    integer    programs;
    integer    bad;

    seed_flash(24'h000000, 8192);
    seed_flash(24'h3EF000, 69632);
    seed_flash(24'h400000, 65536);
    seed_flash(24'h7FF000, 4096);
    seed_flash(24'h800000, 4096);
    seed_flash(24'hFFE000, 8192);
    write_reg(ALERT_CAUSE, 32'h3F);
    write_reg(ALERT_MASK, 32'h0);

    // identification
    flash_command(flash_word(8'h9F, 0, 1, 3));
    read_reg(FL_BUFFER, value);
    expect_word(value & 32'h00FFFFFF, 32'h001840EF, "JEDEC id");
    expect_reg(FL_COMMAND, flash_word(8'h9F, 0, 1, 3), "FLASH_COMMAND keeps the last command");
    read_reg(ALERT_CAUSE, value);
    check(value[5], "flash done cause");
    write_reg(ALERT_CAUSE, 32'h20);

    // reads
    flash_read_check(24'h000100, 256, "upgrade read");
    flash_read_check(24'h3FFFF0, 32, "read across the region boundary");
    flash_read_check(24'h400003, 5, "short unaligned read");
    flash_read_check(24'hFFFF00, 64, "jump record read");

    // program and erase at the top of the upgrade region, locked
    check(flash_wp_n == 1'b0, "locked after reset");
    programs = flash.programs;
    fill_buffer(8'h5A);
    flash_command(flash_word(8'h06, 0, 0, 0));
    write_reg(FL_ADDRESS, 24'h3FFF00);
    flash_command(flash_word(8'h02, 1, 0, 256));
    read_reg(FL_STATUS, value);
    check(!value[2], "program of the last upgrade page accepted");
    flash_wait_ready();
    check(flash.programs == programs + 1, "one page programmed");
    bad = 0;
    for (int i = 0; i < 256; i++)
        if (flash.peek(24'h3FFF00 + i) !== (seeded(24'h3FFF00 + 24'(i)) & (8'h5A + 8'(i))))
            bad = bad + 1;
    check(bad == 0, $sformatf("programmed page content, %0d bytes differ", bad));
    flash_read_check(24'h3FFF00, 256, "programmed page read back");
    expect_seeded(24'h400000, 4096, "golden sector above the programmed page");

    locked_erase(8'h20, 24'h3FF234, "last upgrade sector erase");
    expect_erased(24'h3FF000, 4096, "last upgrade sector");
    expect_seeded(24'h3FE000, 4096, "sector below the erased one");
    expect_seeded(24'h400000, 4096, "golden sector above the erased one");
    flash_read_check(24'h3FFF00, 64, "erased sector read back");

    // an unaligned page program wraps inside the last upgrade page
    programs = flash.programs;
    fill_buffer(8'h21);
    flash_command(flash_word(8'h06, 0, 0, 0));
    write_reg(FL_ADDRESS, 24'h3FFFF0);
    flash_command(flash_word(8'h02, 1, 0, 256));
    read_reg(FL_STATUS, value);
    check(!value[2], "unaligned program of the last upgrade page accepted");
    flash_wait_ready();
    check(flash.programs == programs + 1, "one wrapped page programmed");
    bad = 0;
    for (int i = 0; i < 256; i++)
        if (flash.peek(24'h3FFF00 + ((24'hF0 + i) % 256)) !== 8'h21 + 8'(i))
            bad = bad + 1;
    check(bad == 0, $sformatf("wrapped page content, %0d bytes differ", bad));
    expect_seeded(24'h400000, 4096, "golden sector above the wrapped page");

    // block erases that end at the region boundary
    locked_erase(8'h52, 24'h3FFFFF, "last upgrade 32 KB block erase");
    expect_erased(24'h3F8000, 32768, "last upgrade 32 KB block");
    expect_seeded(24'h3F7000, 4096, "sector below the 32 KB block");
    expect_seeded(24'h400000, 32768, "golden 32 KB block above it");
    locked_erase(8'hD8, 24'h3F0000, "last upgrade 64 KB block erase");
    expect_erased(24'h3F0000, 65536, "last upgrade 64 KB block");
    expect_seeded(24'h3EF000, 4096, "sector below the 64 KB block");
    expect_seeded(24'h400000, 65536, "golden 64 KB block above it");

    // protection from 0x400000 up
    flash_command(flash_word(8'h06, 0, 0, 0));
    check(flash_wp_n == 1'b0, "WP# low while locked");
    expect_refused(flash_word(8'h02, 1, 0, 1), 24'h400000, "program at the first golden byte");
    expect_refused(flash_word(8'h02, 1, 0, 256), 24'h400300, "golden page program");
    expect_refused(flash_word(8'h02, 1, 0, 256), 24'h7FFF00, "program of the last golden page");
    expect_refused(flash_word(8'h02, 1, 0, 256), 24'h800000, "program in the unused space");
    expect_refused(flash_word(8'h02, 1, 0, 1), 24'hFFEFFF, "program at the last unused byte");
    expect_refused(flash_word(8'h02, 1, 0, 58), 24'hFFFF00, "jump record program");
    expect_refused(flash_word(8'h02, 1, 0, 1), 24'hFFFFFF, "program at the last flash byte");
    expect_refused(flash_word(8'h20, 1, 0, 0), 24'h400000, "sector erase at 0x400000");
    expect_refused(flash_word(8'h20, 1, 0, 0), 24'h7FF000, "last golden sector erase");
    expect_refused(flash_word(8'h20, 1, 0, 0), 24'h800000, "unused sector erase");
    expect_refused(flash_word(8'h20, 1, 0, 0), 24'hFFF000, "jump sector erase");
    expect_refused(flash_word(8'h20, 1, 0, 0), 24'hFFFF00, "erase at the jump record");
    expect_refused(flash_word(8'h52, 1, 0, 0), 24'h400000, "32 KB erase at 0x400000");
    expect_refused(flash_word(8'h52, 1, 0, 0), 24'h7F8000, "last golden 32 KB erase");
    expect_refused(flash_word(8'h52, 1, 0, 0), 24'hFF8000, "32 KB erase over the jump sector");
    expect_refused(flash_word(8'hD8, 1, 0, 0), 24'h400000, "64 KB erase at 0x400000");
    expect_refused(flash_word(8'hD8, 1, 0, 0), 24'h7F0000, "last golden 64 KB erase");
    expect_refused(flash_word(8'hD8, 1, 0, 0), 24'hFFFFFF, "64 KB erase over the jump sector");

    // FLASH_ADDRESS keeps bits 23:0, the address checked is the address sent
    expect_refused(flash_word(8'h20, 1, 0, 0), 32'h01400000, "sector erase at 0x01400000");
    expect_reg(FL_ADDRESS, 32'h00400000, "FLASH_ADDRESS drops bits 31:24");

    // commands refused at any address
    expect_refused(flash_word(8'hC7, 0, 0, 0), 24'h000000, "chip erase");
    expect_refused(flash_word(8'h60, 0, 0, 0), 24'h000000, "chip erase 60");
    expect_refused(flash_word(8'h01, 0, 0, 2), 24'h000000, "status register write");
    expect_refused(flash_word(8'h20, 0, 0, 3), 24'h000000, "erase without the address phase");
    expect_refused(flash_word(8'h02, 0, 0, 16), 24'h000000, "program without the address phase");
    expect_refused(flash_word(8'h32, 1, 0, 4), 24'h000000, "unlisted opcode");
    expect_refused(flash_word(8'h03, 1, 1, 257), 24'h000000, "length above 256");
    expect_refused(flash_word(8'h02, 1, 0, 257), 24'h000000, "program length above 256");
    read_reg(ALERT_CAUSE, value);
    check(value[5], "a refusal also raises the flash done cause");
    write_reg(ALERT_CAUSE, 32'h20);

    // DONE and REFUSED of a refusal stay through the next command until written with 1
    write_reg(FL_ADDRESS, 24'h400000);
    write_reg(FL_COMMAND, flash_word(8'h02, 1, 0, 256));
    write_reg(FL_ADDRESS, 24'h000000);
    write_reg(FL_COMMAND, flash_word(8'h03, 1, 1, 256));
    expect_reg(FL_STATUS, 32'h00000007, "read after a refusal, while busy");
    polls = 0;
    do begin
        read_reg(FL_STATUS, value);
        polls = polls + 1;
    end while (value[0] && polls < 200);
    expect_word(value, 32'h00000006, "read after a refusal, finished");
    write_reg(FL_STATUS, 32'h4);
    expect_reg(FL_STATUS, 32'h00000002, "REFUSED cleared alone");
    write_reg(FL_STATUS, 32'h2);
    expect_reg(FL_STATUS, 32'h00000000, "DONE cleared");
    flash_command(flash_word(8'h04, 0, 0, 0));
    expect_seeded(24'h000000, 8192, "upgrade data unchanged");
    expect_seeded(24'h400000, 65536, "first golden block unchanged");
    expect_seeded(24'h7FF000, 4096, "last golden sector unchanged");
    expect_seeded(24'h800000, 4096, "first unused sector unchanged");
    expect_seeded(24'hFFE000, 4096, "last unused sector unchanged");
    expect_seeded(24'hFFF000, 4096, "jump sector unchanged");

    // unlock
    write_reg(FL_UNLOCK, UNLOCK_KEY + 1);
    check(flash_wp_n == 1'b0, "wrong key keeps the lock");
    write_reg(FL_UNLOCK, UNLOCK_KEY);
    check(flash_wp_n == 1'b1, "WP# high while unlocked");
    flash_command(flash_word(8'h06, 0, 0, 0));
    write_reg(FL_ADDRESS, 24'h401000);
    flash_command(flash_word(8'h20, 1, 0, 0));
    read_reg(FL_STATUS, value);
    check(!value[2], "golden erase accepted when unlocked");
    flash_wait_ready();
    fill_buffer(8'h00);
    flash_command(flash_word(8'h06, 0, 0, 0));
    write_reg(FL_ADDRESS, 24'h401100);
    flash_command(flash_word(8'h02, 1, 0, 256));
    flash_wait_ready();
    flash_read_check(24'h401100, 256, "golden page after an unlocked program");
    check(flash.peek(24'h401100 + 17) == 8'd17, "golden page holds the buffer");
    check(flash.peek(24'h401000) == 8'hFF, "golden sector erased when unlocked");
    expect_seeded(24'h400000, 4096, "golden sector below the unlocked erase");
    fill_buffer(8'h00);
    flash_command(flash_word(8'h06, 0, 0, 0));
    write_reg(FL_ADDRESS, 24'hFFFF80);
    flash_command(flash_word(8'h02, 1, 0, 16));
    read_reg(FL_STATUS, value);
    check(!value[2], "jump sector program accepted when unlocked");
    flash_wait_ready();
    check(flash.peek(24'hFFFF80 + 5) == (seeded(24'hFFFF85) & 8'd5), "jump sector holds the buffer");
    write_reg(FL_UNLOCK, 32'd0);
    flash_command(flash_word(8'h06, 0, 0, 0));
    expect_refused(flash_word(8'h02, 1, 0, 256), 24'h401100, "program after locking again");
    expect_refused(flash_word(8'h20, 1, 0, 0), 24'hFFF000, "jump sector erase after locking again");
    flash_command(flash_word(8'h04, 0, 0, 0));

    // collisions
    write_reg(FL_BUFFER + 10, 32'h0A0A0A0A);
    write_reg(FL_ADDRESS, 24'h000000);
    write_reg(FL_COMMAND, flash_word(8'h03, 1, 1, 64));
    write_reg(FL_BUFFER + 10, 32'hFFFF0000);
    write_reg(FL_COMMAND, flash_word(8'h9F, 0, 1, 3));
    read_reg(FL_STATUS, value);
    check(value[3] && value[0], "collision flag while busy");
    do read_reg(FL_STATUS, value); while (value[0]);
    flash_command(flash_word(8'h05, 0, 1, 1));
    expect_reg(FL_BUFFER + 10, {flash.peek(43), flash.peek(42), flash.peek(41), flash.peek(40)},
               "buffer write while busy dropped");
    expect_reg(FL_COMMAND, flash_word(8'h05, 0, 1, 1), "command written while busy dropped");
    write_reg(FL_STATUS, 32'h8);
    read_reg(FL_STATUS, value);
    check(value[3:1] == 3'b001, $sformatf("collision cleared, done kept (%08x)", value));
    write_reg(FL_STATUS, 32'hE);
    write_reg(ALERT_CAUSE, 32'h3F);
endtask

task automatic test_soft_reset();
    reg [31:0] value;
    integer    seen;
    integer    previous [0:4];
    for (int d = 0; d < 4; d++) begin
        if (d == 3)
            write_reg(HIGH_WM, 32'h123);
        for (int o = 0; o < 5; o++) begin
            previous[o]       = pulse_seen[o];
            pulse_cycles[o] = 0;
        end
        write_reg(SOFT_RESET, 32'd1 << d);
        wait (pulse_seen[d] == previous[d] + 1);
        #100;
        check(pulse_cycles[d] == 64, $sformatf("domain %0d pulse of %0d cycles", d, pulse_cycles[d]));
        for (int o = 0; o < 5; o++)
            if (o != d)
                check(pulse_seen[o] == previous[o] && pulse_cycles[o] == 0,
                      $sformatf("only domain %0d pulsed, not %0d", d, o));
    end
    wait_core_ready();
    expect_reg(HIGH_WM, 32'd768, "core registers back to defaults after a core reset");
    for (int i = 0; i < 64; i++)
        expect_reg(COUNTERS + i, 32'd0, $sformatf("shadow %0d cleared by the core reset", i));
    write_reg(SNAPSHOT, 32'd0);
    expect_reg(SNAPSHOT, 32'd1, "snapshot count restarts after a core reset");
    compare_counters("first snapshot after a core reset");

    // ctrl resets itself; a long flash read is running at that moment
    write_reg(SCRATCH, 32'h5555AAAA);
    write_reg(FL_UNLOCK, UNLOCK_KEY);
    write_reg(FL_ADDRESS, 24'h000000);
    write_reg(FL_COMMAND, flash_word(8'h03, 1, 1, 256));
    pulse_cycles[4] = 0;
    ctrl_rst_during_pulse = 0;
    seen = pulse_seen[4];
    write_reg(SOFT_RESET, 32'h10);
    wait (pulse_seen[4] == seen + 1);
    check(pulse_cycles[4] == 64, $sformatf("ctrl pulse of %0d cycles", pulse_cycles[4]));
    check(ctrl_rst_during_pulse, "ctrl reset asserted under its own pulse");
    check(flash_cs_n == 1'b1 && flash_wp_n == 1'b0, "flash released and locked by the ctrl reset");
    #500;
    expect_reg(SCRATCH, 32'd0, "ctrl registers back to defaults");
    expect_reg(FL_STATUS, 32'd0, "bridge idle after the ctrl reset");
    expect_reg(HIGH_WM, 32'd768, "core access after the ctrl reset");
    read_reg(STATUS, value);
    check(value[19:16] == 0 && value[12], $sformatf("status after the ctrl reset (%08x)", value));

    // domain reset levels in STATUS
    core_hold = 1;
    #300;
    read_reg(STATUS, value);
    check(value[11:8] == 4'b1000, $sformatf("core reset level (%08x)", value));
    core_hold = 0;
    wait_core_ready();
    clear_status();
endtask

// The frame after a ctrl reset write carries eight bits more than a write, so
// a port that starts counting inside it decodes another command or address.
// Its chip select falls at every phase from inside the reset to after it.
// Falling before the reset ends, it must be skipped whole, and falling after
// it, executed.
localparam [63:0] RESET_FRAME = {CMD_WRITE, SOFT_RESET, 32'h00000010, 8'h00};
localparam [63:0] LONG_FRAME  = {CMD_WRITE, HIGH_WM, 32'h01C0FFEE, 8'h5A};

task automatic frame_across_ctrl_reset(input real gap, input bit from_request, output real offset);
    reg [63:0] unused;
    fork
        begin
            spi_drive(RESET_FRAME, 56, unused);
            if (!from_request) begin
                #(gap);
                spi_drive(LONG_FRAME, 64, unused);
            end
        end
        begin
            @(posedge soft_reset_req[4]);
            if (from_request) begin
                #(gap);
                spi_drive(LONG_FRAME, 64, unused);
            end
        end
    join
    wait (!ctrl_rst);
    #(cs_setup() + 40.0);
    offset = cs_fall - ctrl_rst_end;
endtask

task automatic check_frame_outcome(input real offset, input string what,
                                   inout integer skipped, inout integer executed);
    reg [31:0] high;
    reg [31:0] scratch;
    reg [31:0] status;
    string     where;
    where = $sformatf("%s, chip select fell %0.0f ns from the ctrl reset end", what, offset);
    read_reg(HIGH_WM, high);
    read_reg(SCRATCH, scratch);
    read_reg(STATUS, status);
    check(scratch == 32'd0 && status[19:16] == 4'd0 && (high == 32'd768 || high == 32'h7EE),
          $sformatf("%s: decoded whole (HIGH_WATERMARK %08x, SCRATCH %08x, STATUS %08x)",
                    where, high, scratch, status));
    if (offset < -1.0)
        check(high == 32'd768, $sformatf("%s: skipped", where));
    if (offset > 1.0)
        check(high == 32'h7EE, $sformatf("%s: executed", where));
    if (high == 32'd768)
        skipped = skipped + 1;
    if (high == 32'h7EE) begin
        executed = executed + 1;
        write_reg(HIGH_WM, 32'd768);
    end
    write_reg(SCRATCH, 32'h600D0000 + skipped + 256 * executed);
    expect_reg(SCRATCH, 32'h600D0000 + skipped + 256 * executed, $sformatf("%s: next frame", where));
endtask

task automatic test_frames_across_ctrl_reset();
    real    offset;
    real    reset_end;
    real    last_skipped;
    real    first_executed;
    integer seen;
    integer skipped;
    integer executed;
    half_period = 40.0;
    clear_status();

    // chip select high for 80 ns to 1.9 us after the reset write
    skipped  = 0;
    executed = 0;
    for (int high_time = 80; high_time <= 1900; high_time += 37) begin
        frame_across_ctrl_reset(high_time, 1'b0, offset);
        check_frame_outcome(offset, $sformatf("high for %0d ns", high_time), skipped, executed);
    end
    $display("high-time sweep: %0d frames skipped, %0d executed", skipped, executed);
    check(skipped > 10 && executed > 10, "high-time sweep saw both outcomes");

    // 5 ns steps around the reset end, timed from the rise of the request
    skipped  = 0;
    executed = 0;
    frame_across_ctrl_reset(2000.0, 1'b1, offset);
    check_frame_outcome(offset, "request to reset end", skipped, executed);
    reset_end = 2000.0 - offset;
    last_skipped  = -1000.0;
    first_executed = 1000.0;
    for (int step = -98; step <= 62; step += 5) begin
        seen = skipped;
        frame_across_ctrl_reset(reset_end + step, 1'b1, offset);
        check_frame_outcome(offset, $sformatf("step %0d ns", step), skipped, executed);
        if (skipped != seen && offset > last_skipped)
            last_skipped = offset;
        if (skipped == seen && offset < first_executed)
            first_executed = offset;
    end
    $display("fine sweep: %0d frames skipped, the latest at %0.0f ns, %0d executed, the earliest at %0.0f ns",
             skipped, last_skipped, executed, first_executed);
    check(skipped > 10 && executed > 10, "fine sweep saw both outcomes");
    clear_status();
endtask
