// =============================================================================
// fakeram7_128x64_cut.sv : memory macro cut out for proofs, read data free
// =============================================================================
module fakeram7_128x64 (
    input  logic              clk,
    input  logic              ce_in,
    input  logic              we_in,
    input  logic [6:0] addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

endmodule
