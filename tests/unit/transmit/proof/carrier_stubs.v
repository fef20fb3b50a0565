// stand-ins for exc_cordic: the carrier comes from outside, passed through or masked while insert is low
module carrier_source (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [19:0] phase,
    input  wire [15:0] level,
    input  wire        insert,
    input  wire [17:0] carrier_cosine,
    input  wire [17:0] carrier_sine,
    output wire [17:0] cosine,
    output wire [17:0] sine
);
    assign cosine = carrier_cosine;
    assign sine = carrier_sine;
endmodule

module carrier_masked (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [19:0] phase,
    input  wire [15:0] level,
    input  wire        insert,
    input  wire [17:0] carrier_cosine,
    input  wire [17:0] carrier_sine,
    output wire [17:0] cosine,
    output wire [17:0] sine
);
    assign cosine = insert ? carrier_cosine : 18'd0;
    assign sine = insert ? carrier_sine : 18'd0;
endmodule
