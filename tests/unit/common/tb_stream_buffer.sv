`timescale 1ns/1ps

// one sender, a chain of STAGES buffers and one receiver, both sides random
module buffer_chain #(
    parameter STAGES = 1,
    parameter WIDTH  = 24,
    parameter LABEL  = "chain"
) (
    input  wire clk,
    input  wire rst,
    input  wire [7:0] send_percent,
    input  wire [7:0] take_percent,
    output reg  [31:0] sent,
    output reg  [31:0] received,
    output reg  [31:0] errors
);
    wire [STAGES:0]    valid, ready;
    wire [WIDTH-1:0]   data [0:STAGES];

    genvar g;
    generate
        for (g = 0; g < STAGES; g = g + 1) begin : stage
            stream_buffer #(.WIDTH(WIDTH)) buffer (
                .clk(clk), .rst(rst),
                .in_valid(valid[g]), .in_ready(ready[g]), .in_data(data[g]),
                .out_valid(valid[g+1]), .out_ready(ready[g+1]), .out_data(data[g+1]));
        end
    endgenerate

    // sender holds a word until it is taken
    reg             send_valid;
    reg [WIDTH-1:0] send_data;
    assign valid[0] = send_valid;
    assign data[0]  = send_data;

    reg             take;
    assign ready[STAGES] = take;

    reg             held_valid;
    reg [WIDTH-1:0] held_data;

    always @(posedge clk) begin
        if (rst) begin
            send_valid <= 1'b0;
            send_data  <= 0;
            take       <= 1'b0;
            sent       <= 0;
            received   <= 0;
            errors     <= 0;
            held_valid <= 1'b0;
        end else begin
            if (send_valid && ready[0]) begin
                sent      <= sent + 1;
                send_data <= send_data + 1;
            end
            if (!send_valid || ready[0])
                send_valid <= ($urandom % 100) < send_percent;
            take <= ($urandom % 100) < take_percent;

            // output holds its word until taken
            if (held_valid && !(valid[STAGES] && data[STAGES] == held_data)) begin
                if (errors < 10)
                    $display("ERROR %s: output dropped or changed word %0d while stalled", LABEL, held_data);
                errors <= errors + 1;
            end
            held_valid <= valid[STAGES] && !take;
            held_data  <= data[STAGES];

            if (valid[STAGES] && take) begin
                if (data[STAGES] != received[WIDTH-1:0]) begin
                    if (errors < 10)
                        $display("ERROR %s: word %0d received where %0d was due", LABEL,
                                 data[STAGES], received[WIDTH-1:0]);
                    errors <= errors + 1;
                end
                received <= received + 1;
            end
        end
    end
endmodule

module tb_stream_buffer;
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    reg [7:0] send_percent, take_percent;
    wire [31:0] sent_1, received_1, errors_1, sent_2, received_2, errors_2;
    integer seed, phase, failures, start_1, start_2, total_1, total_2;

    buffer_chain #(.STAGES(1), .LABEL("one stage")) one (
        .clk(clk), .rst(rst), .send_percent(send_percent), .take_percent(take_percent),
        .sent(sent_1), .received(received_1), .errors(errors_1));

    buffer_chain #(.STAGES(2), .LABEL("two stages")) two (
        .clk(clk), .rst(rst), .send_percent(send_percent), .take_percent(take_percent),
        .sent(sent_2), .received(received_2), .errors(errors_2));

    task check_reset_ready;
        begin
            if (one.ready[0] || two.ready[0] || two.ready[1]) begin
                $display("ERROR in_ready high in reset or in the first cycle after it");
                failures = failures + 1;
            end
        end
    endtask

    task check_counts;
        begin
            if (sent_1 != received_1 || sent_2 != received_2) begin
                $display("ERROR lost or extra words: one stage %0d sent %0d received, two stages %0d sent %0d received",
                         sent_1, received_1, sent_2, received_2);
                failures = failures + 1;
            end
        end
    endtask

    task drain;
        begin
            send_percent = 0;
            take_percent = 100;
            repeat (20) @(posedge clk);
        end
    endtask

    initial begin
        failures = 0;
        total_1 = 0;
        total_2 = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("seed %0d", seed);
        void'($urandom(seed));
        send_percent = 0;
        take_percent = 0;

        // ready low through reset and the first cycle after it
        repeat (4) begin
            @(negedge clk);
            check_reset_ready;
        end
        rst = 1'b0;
        #1 check_reset_ready;

        // random valid and ready, several mixes
        for (phase = 0; phase < 12; phase = phase + 1) begin
            send_percent = 10 + ($urandom % 91);
            take_percent = 10 + ($urandom % 91);
            repeat (2000) @(posedge clk);
        end

        // full rate: one word a cycle through both chains
        send_percent = 100;
        take_percent = 100;
        repeat (20) @(posedge clk);
        start_1 = received_1;
        start_2 = received_2;
        repeat (1000) @(posedge clk);
        if (received_1 - start_1 != 1000 || received_2 - start_2 != 1000) begin
            $display("ERROR full rate: %0d and %0d words in 1000 cycles", received_1 - start_1,
                     received_2 - start_2);
            failures = failures + 1;
        end

        drain;
        check_counts;

        // reset in mid-traffic, then every word sent after it must arrive
        send_percent = 70;
        take_percent = 60;
        repeat (300) @(posedge clk);
        total_1 = total_1 + received_1;
        total_2 = total_2 + received_2;
        failures = failures + errors_1 + errors_2;
        @(negedge clk);
        rst = 1'b1;
        repeat (3) begin
            @(negedge clk);
            check_reset_ready;
        end
        rst = 1'b0;
        #1 check_reset_ready;
        repeat (3000) @(posedge clk);
        drain;
        check_counts;
        failures = failures + errors_1 + errors_2;
        total_1 = total_1 + received_1;
        total_2 = total_2 + received_2;

        $display("one stage %0d words, two stages %0d words, %0d errors", total_1, total_2, failures);
        if (failures == 0 && total_1 > 10000 && total_2 > 10000)
            $display("PASS tb_stream_buffer");
        else
            $display("FAIL tb_stream_buffer");
        $finish;
    end
endmodule
