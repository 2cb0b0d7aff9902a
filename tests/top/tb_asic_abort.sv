`timescale 1ps/1ps

module tb_asic_abort;
    wire       lnk_in_clk, lnk_in_frame;
    wire [7:0] lnk_in_data;
    wire       host_req, done, failed;
    wire [3:0] host_cmd;
    wire [31:0] host_arg;

    asic_link asic (
        .lnk_in_clk(lnk_in_clk), .lnk_in_frame(lnk_in_frame), .lnk_in_data(lnk_in_data),
        .lnk_out_clk(1'b0), .lnk_out_frame(1'b0), .lnk_out_data(8'd0),
        .host_req(host_req), .host_cmd(host_cmd), .host_arg(host_arg), .host_ack(host_req),
        .done(done), .failed(failed));

    localparam [3:0] IDLE = 4'b0000, SOF = 4'b1111, BODY = 4'b0011, EOF = 4'b1100;

    // CMPL control word, sequence 0, acknowledgement 4095
    localparam [31:0] CONTROL = {4'h3, 12'd0, 12'hFFF, 4'd0};

    integer errors_before, failures;
    reg     nak_seen;

    // a CMPL frame of two body words, ended by the given word and code
    task automatic frame(input [31:0] last_word, input [3:0] last_code);
        begin
            errors_before = asic.crc_errors;
            asic.frame_word(CONTROL, SOF);
            asic.frame_word(32'h1111_1111, BODY);
            asic.frame_word(32'h2222_2222, BODY);
            asic.frame_word(last_word, last_code);
        end
    endtask

    // the formats chapter treats an aborted frame as one with a bad CRC
    task automatic check(input [8*24-1:0] name);
        begin
            #1000;
            nak_seen = asic.send_nak || asic.nak_outstanding;
            $display("%0s: CRC errors %0d -> %0d, NAK requested %0d", name, errors_before,
                     asic.crc_errors, nak_seen);
            if (asic.crc_errors == errors_before || !nak_seen)
                failures = failures + 1;
            asic.send_nak = 1'b0;
            asic.nak_outstanding = 1'b0;
        end
    endtask

    initial begin
        failures = 0;
        #100000;
        asic.sync_seen = 1'b1;

        frame(32'hDEAD_BEEF, EOF);
        check("bad CRC");

        frame(32'h0000_0000, IDLE);
        check("aborted by IDLE");

        if (failures != 0)
            $display("FAIL asic_abort: %0d of 2 bad frames neither counted nor answered by a NAK", failures);
        else
            $display("PASS asic_abort");
        $finish;
    end
endmodule
