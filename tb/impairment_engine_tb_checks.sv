// =============================================================================
// impairment_engine_tb_checks.sv : reset and acceptance assertions at the ports
// =============================================================================
module impairment_engine_tb_checks #(
    parameter int FLOWS = 256
) (
    input logic        clk,
    input logic        axi_clk,
    input logic        rst_n,
    input logic        axi_rst_n,
    input logic [7:0]  desc_valid,
    input logic [7:0]  desc_ready,
    input logic [17:0] axi_awaddr,
    input logic        axi_awvalid,
    input logic        axi_awready,
    input logic        axi_wvalid,
    input logic        axi_wready,
    input logic [1:0]  axi_bresp,
    input logic        axi_bvalid,
    input logic        axi_bready
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int  CORE_RESET_MIN = 16;
    localparam int  AXI_RESET_MIN  = 8;
    localparam int  READY_LOW_EDGE = 5;
    localparam int  CLEAR_EDGES    = 256;
    localparam int  INIT_EDGES     = 3 * FLOWS - 3;
    localparam int  RESET_GRACE    = 12;
    localparam int  DECIDE_MARGIN  = 5;
    localparam longint NONE        = -1;

    // -------------------------------------------------------------------------
    // Core reset and port history
    // -------------------------------------------------------------------------
    longint edge_number = 0;
    bit     core_reset_seen = 1'b0;
    int     core_low_edges = 0;
    longint release_edge = NONE;
    longint first_valid [8];
    bit     may_be_initialised [8];

    logic [7:0] taken;
    logic       core_released;
    logic       reset_starting;

    assign taken = desc_valid & desc_ready;

    initial begin
        for (int p = 0; p < 8; p++) begin
            first_valid[p] = NONE;
            may_be_initialised[p] = 1'b0;
        end
    end

    always @(posedge clk) begin
        edge_number <= edge_number + 1;
        if (!rst_n) begin
            core_reset_seen <= 1'b1;
            core_low_edges  <= core_low_edges + 1;
            release_edge    <= NONE;
            for (int p = 0; p < 8; p++) begin
                first_valid[p] <= NONE;
                if (core_low_edges >= RESET_GRACE)
                    may_be_initialised[p] <= 1'b0;
            end
        end else begin
            core_low_edges <= 0;
            if (core_low_edges > 0)
                release_edge <= edge_number;
            for (int p = 0; p < 8; p++) begin
                if (release_edge != NONE && first_valid[p] == NONE && desc_valid[p])
                    first_valid[p] <= edge_number;
                if (first_valid[p] != NONE && edge_number + DECIDE_MARGIN >= first_valid[p] + INIT_EDGES)
                    may_be_initialised[p] <= 1'b1;
            end
        end
    end

    // Minimum reset lengths
    a_core_reset_length: assert property (@(posedge clk)
        (rst_n && core_low_edges > 0) |-> (core_low_edges >= CORE_RESET_MIN))
        else $error("rst_n was low for %0d clk edges, under the minimum of %0d", core_low_edges, CORE_RESET_MIN);

    // desc_ready is 0 from edge 5 of the core reset
    a_ready_low_in_reset: assert property (@(posedge clk)
        (!rst_n && core_low_edges >= READY_LOW_EDGE) |-> (desc_ready == 8'h00))
        else $error("desc_ready %02h at edge %0d of the core reset", desc_ready, core_low_edges + 1);

    // Nothing is taken during a core reset after its edge 4, nor while the
    // counters are cleared after it. Before the first reset nothing is judged.
    assign core_released  = rst_n && (release_edge != NONE);
    assign reset_starting = !rst_n && (core_low_edges < READY_LOW_EDGE);

    a_no_accept_in_reset: assert property (@(posedge clk)
        (core_reset_seen && taken != 8'h00) |-> (reset_starting || (core_released && edge_number >= release_edge + CLEAR_EDGES)))
        else $error("descriptor taken (ports %02h) %0d clk edges after the core reset ended, before the %0d-row counter clear",
                    taken, edge_number - release_edge, CLEAR_EDGES);

    // A port takes nothing before its flow state is initialized, which starts
    // at its first valid descriptor and takes one free cycle per flow
    for (genvar p = 0; p < 8; p++) begin : g_port
        a_no_accept_before_init: assert property (@(posedge clk)
            (core_reset_seen && taken[p]) |-> (reset_starting || (first_valid[p] != NONE && edge_number >= first_valid[p] + INIT_EDGES)))
            else $error("port %0d took a descriptor %0d clk edges after its first valid one, before its %0d flows were initialized",
                        p, (first_valid[p] == NONE) ? 0 : edge_number - first_valid[p], FLOWS);
    end

    // -------------------------------------------------------------------------
    // AXI reset and flow-state writes
    // -------------------------------------------------------------------------
    int   axi_low_edges = 0;
    bit   aw_held = 1'b0;
    bit   w_held = 1'b0;
    bit   write_to_flow_state = 1'b0;
    int   write_port = 0;
    bit   write_uninitialised = 1'b0;
    logic aw_taken;
    logic w_taken;
    logic b_taken;

    assign aw_taken = axi_awvalid && axi_awready;
    assign w_taken  = axi_wvalid && axi_wready;
    assign b_taken  = axi_bvalid && axi_bready;

    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            axi_low_edges <= axi_low_edges + 1;
            aw_held <= 1'b0;
            w_held  <= 1'b0;
        end else begin
            axi_low_edges <= 0;
            if (aw_taken) begin
                aw_held             <= 1'b1;
                write_to_flow_state <= (axi_awaddr[17:14] == 4'b0010);
                write_port          <= int'(axi_awaddr[13:11]);
            end
            if (w_taken)
                w_held <= 1'b1;

            // the request is whole once the later of AW and W is taken
            if ((aw_taken || aw_held) && (w_taken || w_held) && !(aw_held && w_held))
                write_uninitialised <= !may_be_initialised[aw_taken ? int'(axi_awaddr[13:11]) : write_port];
            if (b_taken) begin
                aw_held <= 1'b0;
                w_held  <= 1'b0;
            end
        end
    end

    a_axi_reset_length: assert property (@(posedge axi_clk)
        (axi_rst_n && axi_low_edges > 0) |-> (axi_low_edges >= AXI_RESET_MIN))
        else $error("axi_rst_n was low for %0d axi_clk edges, under the minimum of %0d", axi_low_edges, AXI_RESET_MIN);

    // A flow-state write to a port whose flow state cannot yet be initialized
    // is answered SLVERR (STATUS bit p is still 0)
    a_flow_state_slverr: assert property (@(posedge axi_clk)
        (axi_rst_n && b_taken && aw_held && w_held && write_to_flow_state && write_uninitialised) |-> (axi_bresp != 2'b00))
        else $error("flow-state write to port %0d answered OKAY before the port's flow state could be initialized", write_port);

endmodule
