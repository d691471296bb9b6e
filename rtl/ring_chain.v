// One link of the ring's read-data chain, kept next to its bank.
module ring_chain (
    input  wire        select,
    input  wire [63:0] bank_data,
    input  wire [63:0] chain_in,
    output wire [63:0] chain_out
);

    assign chain_out = chain_in | ({64{select}} & bank_data);

endmodule
