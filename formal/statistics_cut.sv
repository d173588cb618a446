// =============================================================================
// statistics_cut.sv : statistics cut out of the top for proofs
// =============================================================================
// Same ports as the partition, no body: the proof takes every output as free.
module statistics #(
    parameter int FLOWS_PER_PORT = 256,
    parameter int FLOW_BITS      = $clog2(FLOWS_PER_PORT)
) (
    input  logic                   clk,
    input  logic                   core_rst,

    input  logic [7:0]             evt_valid,
    input  logic [8*FLOW_BITS-1:0] evt_flow,
    input  logic [8*14-1:0]        evt_length,
    input  logic [7:0]             evt_drop,
    input  logic [7:0]             evt_reorder,

    input  logic                   cnt_req_valid,
    input  logic [1:0]             cnt_req_op,
    input  logic [2:0]             cnt_req_port,
    input  logic [FLOW_BITS-1:0]   cnt_req_flow,
    input  logic [2:0]             cnt_req_word,
    output logic                   cnt_rsp_valid,
    output logic [31:0]            cnt_rsp_data,
    output logic                   stats_ready,

    input  logic                   scan_en,
    input  logic [3:0]             scan_in,
    output logic [3:0]             scan_out
);

endmodule
