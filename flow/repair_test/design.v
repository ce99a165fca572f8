// a small design for the test of flow/repair_strays.py: s2 takes s1 on its M input
module repair_test (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] a,
    output reg  [7:0] q,
    output reg        o
);
    reg [7:0] r1;
    reg [7:0] r2;
    reg       s1;
    reg       s2;

    always @(posedge clk or posedge rst)
        if (rst) r1 <= 8'd0;
        else     r1 <= a + r2;

    always @(posedge clk) r2 <= r1 ^ {r1[6:0], r1[7]};
    always @(posedge clk) q <= r2;

    always @(posedge clk or posedge rst)
        if (rst) begin
            s1 <= 1'b0;
            s2 <= 1'b0;
        end else begin
            s1 <= 1'b1;
            s2 <= s1;
        end

    always @(posedge clk) o <= s2 & r2[0];
endmodule
