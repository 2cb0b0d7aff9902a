`timescale 1ps/1ps

module tb_link_rtl;

    reg chip_rst = 1'b1;
    reg core_clk = 1'b0;
    reg core_rst = 1'b1;
    reg tx_eclk = 1'b0;
    reg tx_sclk = 1'b0;
    reg tx_rst = 1'b1;

    always #5556 core_clk = ~core_clk;

    // 300 MHz edge clock and its half-rate system clock, rising together
    always #1667 begin
        tx_eclk = ~tx_eclk;
        if (tx_eclk)
            tx_sclk = ~tx_sclk;
    end

    wire       lnk_in_clk, lnk_in_frame, lnk_out_clk, lnk_out_frame;
    wire [7:0] lnk_in_data, lnk_out_data;
    wire       host_req;
    wire [3:0] host_cmd;
    wire [31:0] host_arg;
    reg        host_ack = 1'b0;
    wire       done, failed;

    asic_link asic (
        .lnk_in_clk(lnk_in_clk), .lnk_in_frame(lnk_in_frame), .lnk_in_data(lnk_in_data),
        .lnk_out_clk(lnk_out_clk), .lnk_out_frame(lnk_out_frame), .lnk_out_data(lnk_out_data),
        .host_req(host_req), .host_cmd(host_cmd), .host_arg(host_arg), .host_ack(host_ack),
        .done(done), .failed(failed));

    // soft resets of rx and tx become a retrain, and a tx reset also
    // resets the transmitter; other register events have nothing to act on
    reg rx_retrain = 1'b0;
    reg tx_soft = 1'b0;

    initial begin : host
        forever begin
            @(host_req);
            if (host_cmd == 4'd1 && host_arg[1:0] != 2'b00) begin
                #2000000;
                @(posedge core_clk) rx_retrain <= 1'b1;
                tx_soft = host_arg[1];
                #1280000;
                @(posedge core_clk) rx_retrain <= 1'b0;
                tx_soft = 1'b0;
            end
            host_ack = host_req;
        end
    end

    always @(posedge tx_sclk or posedge tx_soft)
        if (tx_soft)
            tx_rst <= 1'b1;
        else if (!chip_rst)
            tx_rst <= 1'b0;

    wire        rx_sclk, rx_rst;
    wire        rxf_valid, rxf_last, rxf_half, rxf_credit_free;
    wire [63:0] rxf_data;
    wire        ack_valid, nak_valid, sync_valid;
    wire [11:0] ack_seq;
    wire [31:0] sync_word;
    wire        rx_link_up, rx_locked, rx_discard_full;
    wire        ev_crc_error, ev_discard_full, ev_frame_abort;

    link_rx receiver (
        .chip_rst(chip_rst), .lnk_in_clk(lnk_in_clk), .lnk_in_frame(lnk_in_frame),
        .lnk_in_data(lnk_in_data), .rx_sclk(rx_sclk), .rx_rst(rx_rst),
        .core_clk(core_clk), .core_rst(core_rst),
        .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data), .rxf_last(rxf_last),
        .rxf_half(rxf_half), .rxf_credit_free(rxf_credit_free),
        .ack_valid(ack_valid), .ack_seq(ack_seq), .nak_valid(nak_valid),
        .sync_valid(sync_valid), .sync_word(sync_word),
.rx_retrain(rx_retrain), .rx_link_up(rx_link_up), .rx_locked(rx_locked),
        .rx_discard_full(rx_discard_full),
        .ev_crc_error(ev_crc_error), .ev_discard_full(ev_discard_full),
        .ev_frame_abort(ev_frame_abort));

    reg         rxf_ready = 1'b0;
    reg         txf_valid = 1'b0;
    wire        txf_ready;
    reg  [63:0] txf_data = 64'd0;
    reg         txf_last = 1'b0;
    reg         txf_half = 1'b0;

    link_tx transmitter (
        .chip_rst(chip_rst), .core_clk(core_clk), .core_rst(core_rst),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data),
        .txf_last(txf_last), .txf_half(txf_half),
        .tx_train(!rx_link_up), .tx_rx_locked(rx_locked),
        .tx_eclk(tx_eclk), .tx_sclk(tx_sclk), .tx_rst(tx_rst),
        .lnk_out_clk(lnk_out_clk), .lnk_out_frame(lnk_out_frame), .lnk_out_data(lnk_out_data));

    initial begin
        #200000;
        chip_rst = 1'b0;
        #100000;
        @(posedge core_clk) core_rst <= 1'b0;
    end

    // a reader that stalls now and then, as the classifier does
    always @(posedge core_clk)
        rxf_ready <= ($random % 4) != 0;

    // matcher-side link layer: in-order delivery, acknowledgements in LINK
    // frames with credit, NAKs and the SYNC exchange
    integer dump;
    integer expected = 0;
    integer delivered = 0;
    integer last_link = 0;
    integer sync_timer = 0;
    integer link_timer = 0;
    reg     sync_seen = 1'b0;
    reg     have_partner = 1'b0;
    reg     sync_answer = 1'b0;
    reg     up_seen = 1'b0;
    reg     nak_due = 1'b0;
    reg     nak_out = 1'b0;
    integer naks = 0;
    reg [31:0] words [0:31];
    integer count = 0;
    reg [8*256-1:0] dump_name;

    // outbound one-word frame: control word and body in one beat
    task automatic send_frame(input [3:0] frame_type, input [31:0] body);
        begin
            txf_data <= {body, frame_type, 12'd0, expected[11:0] - 12'd1, 4'd0};
            txf_last <= 1'b1;
            txf_half <= 1'b0;
            txf_valid <= 1'b1;
        end
    endtask

    always @(posedge core_clk) begin : layer
        integer n;
        reg [11:0] seq_number, offset;
        if (txf_valid && txf_ready)
            txf_valid <= 1'b0;

        // inbound frames in order
        if (rxf_valid && rxf_ready) begin
            words[count] = rxf_data[31:0];
            words[count + 1] = rxf_data[63:32];
            count = count + (rxf_last && rxf_half ? 1 : 2);
            if (rxf_last) begin
                seq_number = words[0][27:16];
                offset = seq_number - expected[11:0];
                if (offset == 12'd0) begin
                    expected = expected + 1;
                    delivered = delivered + 1;
                    nak_out = 1'b0;
                    $fwrite(dump, "F %0d %0d", words[0][31:28], count - 1);
                    for (n = 1; n < count; n = n + 1)
                        $fwrite(dump, " %08x", words[n]);
                    $fwrite(dump, "\n");
                end else if (offset < 12'd2048 && !nak_out) begin
                    nak_due = 1'b1;
                    nak_out = 1'b1;
                end
                count = 0;
            end
        end
        if ((ev_crc_error || ev_discard_full) && !nak_out) begin
            nak_due = 1'b1;
            nak_out = 1'b1;
        end

        // SYNC exchange with the seen flag: run on a SYNC that has it,
        // answer every SYNC without the running flag once running
        if (!rx_link_up) begin
            sync_seen = 1'b0;
            have_partner = 1'b0;
            sync_timer = 255;
        end else if (sync_valid) begin
            if ((sync_seen && !sync_word[14]) || !have_partner)
                sync_answer = 1'b1;
            have_partner = 1'b1;
            if (sync_word[13])
                sync_seen = 1'b1;
        end

        if (!txf_valid || txf_ready) begin
            sync_timer = sync_timer + 1;
            link_timer = link_timer + 1;
            if (rx_link_up && nak_due) begin
                send_frame(4'h9, 32'd0);
                nak_due = 1'b0;
                naks = naks + 1;
            end else if (rx_link_up && (sync_answer || (!sync_seen && sync_timer >= 256))) begin
                send_frame(4'hA, {17'd0, sync_seen, have_partner, !up_seen, expected[11:0]});
                sync_timer = 0;
                sync_answer = 1'b0;
            end else if (rx_link_up && sync_seen && (link_timer >= 512 || expected - last_link >= 16)) begin
                up_seen = 1'b1;
                send_frame(4'h8, {20'd0, expected[11:0] + 12'd77});
                link_timer = 0;
                last_link = expected;
            end
        end
    end

    initial begin
        if (!$value$plusargs("dump=%s", dump_name))
            $fatal(1, "tb_link_rtl: +dump=<file> missing");
        dump = $fopen(dump_name, "w");
        wait (done);
        $fdisplay(dump, "# delivered %0d, NAKs %0d", delivered, naks);
        $fdisplay(dump, "END");
        $fclose(dump);
        $display("tb_link_rtl: delivered %0d frames, %0d NAKs, ASIC model %0s", delivered, naks,
                 failed ? "failed" : "finished");
        $finish;
    end

endmodule
