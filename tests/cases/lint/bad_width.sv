// Bad case for `make lint`: an 8-bit register loaded from a 9-bit sum,
// which lint must reject.
module bad_width (
    input  logic       clk,
    input  logic [7:0] a,
    input  logic [7:0] b,
    output logic [7:0] sum
);
    always_ff @(posedge clk) begin
        sum <= a + b + 9'd1;
    end
endmodule
