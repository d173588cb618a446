// =============================================================================
// lane_pair_cut.sv : the lane pair cut out of the top for proofs
// =============================================================================
// Same ports as the partition, no body: the proof takes every output as free.
module lane_pair #(
    parameter int FLOWS_PER_PORT = 256,
    parameter int FLOW_BITS      = $clog2(FLOWS_PER_PORT)
) (
    input  logic                   clk,
    input  logic                   core_rst,

    input  logic [1:0]             acc_valid,
    input  logic [2*FLOW_BITS-1:0] acc_flow,
    input  logic [2*14-1:0]        acc_length,
    input  logic [2*48-1:0]        acc_arrival,
    input  logic [2*20-1:0]        acc_handle,
    input  logic [2*7-1:0]         acc_loss_profile,
    input  logic [2*3-1:0]         acc_delay_profile,
    input  logic [1:0]             acc_reorder,

    input  logic [1:0]             hold_valid,
    input  logic [2*48-1:0]        hold_arrival,
    output logic [1:0]             port_open,
    output logic [2*48-1:0]        port_floor,

    output logic [1:0]             vrd_valid,
    output logic [2*20-1:0]        vrd_handle,
    output logic [1:0]             vrd_drop,
    output logic [2*48-1:0]        vrd_release,

    input  logic                   tw_valid,
    input  logic [2:0]             tw_target,
    input  logic [8:0]             tw_addr,
    input  logic [127:0]           tw_data,

    output logic [1:0]             evt_valid,
    output logic [2*FLOW_BITS-1:0] evt_flow,
    output logic [2*14-1:0]        evt_length,
    output logic [1:0]             evt_drop,
    output logic [1:0]             evt_reorder,

    input  logic [1087:0]          bus_in,
    output logic [1087:0]          bus_out,
    input  logic                   scan_en,
    input  logic [3:0]             scan_in,
    output logic [3:0]             scan_out
);

endmodule
