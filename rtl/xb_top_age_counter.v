// Global age counter that advances once every tick_divider + 1 core cycles.
module xb_top_age_counter (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] tick_divider,
    output wire [9:0] age_count,
    output wire [9:0] request_stamp,       // south band copy
    output wire [9:0] reply_stamp          // north band copy
);

    reg [7:0] divider_count;
    reg [9:0] count;

    wire tick = (divider_count >= tick_divider);

    // DIVIDER
    always @(posedge clk) begin
        if (rst)
            divider_count <= 8'd0;
        else if (tick)
            divider_count <= 8'd0;
        else
            divider_count <= divider_count + 8'd1;
    end

    // COUNTER
    always @(posedge clk) begin
        if (rst)
            count <= 10'd0;
        else if (tick)
            count <= count + 10'd1;
    end

    // STAMPING COPIES
    reg [9:0] request_stamp_q;
    reg [9:0] reply_stamp_q;

    always @(posedge clk) begin
        request_stamp_q <= count;
        reply_stamp_q   <= count;
    end

    assign age_count     = count;
    assign request_stamp = request_stamp_q;
    assign reply_stamp   = reply_stamp_q;

endmodule
