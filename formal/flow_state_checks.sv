// =============================================================================
// flow_state_checks.sv : walk index loaded before any use
// =============================================================================
module flow_state_checks #(
    parameter int FLOW_BITS = 8
) (
    input logic                 clk,
    input logic                 rst,
    input logic                 hold_request,
    input logic [2:0]           mode,
    input logic [FLOW_BITS-1:0] walk_index,
    input logic                 walk_op,
    input logic                 walk_write_slot,
    input logic                 memory_ce,
    input logic                 read_valid,
    input logic                 update_valid,
    input logic                 init_op,
    input logic                 axi_op
);

    localparam logic [2:0] MODE_CLOSED = 3'd0;

    // Walk position since the last hold request
    logic                 reset_seen = 1'b0;
    logic                 index_loaded;
    logic [FLOW_BITS-1:0] walk_position;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen   <= 1'b1;
            index_loaded <= 1'b0;
        end else if (hold_request) begin
            index_loaded  <= 1'b1;
            walk_position <= '0;
        end else if (walk_write_slot) begin
            walk_position <= walk_position + 1'b1;
        end
    end

    // Walk index on the memory address or in a compare
    logic walk_address;

    assign walk_address = memory_ce && !read_valid && !update_valid && !init_op && !axi_op;

    // Once reset, the walk index is read only after a hold request has
    // loaded it, and it then counts the walk steps since that request, so
    // its reset value never reaches the memory or the walk's compares
    always @(posedge clk) begin
        if (reset_seen) begin
            if (mode != MODE_CLOSED) begin
                assert (index_loaded);
            end
            if (index_loaded) begin
                assert (walk_index == walk_position);
            end
            if (walk_address) begin
                assert (index_loaded);
            end
            if (walk_op) begin
                assert (index_loaded);
            end
        end
    end

endmodule

bind flow_state_unit flow_state_checks #(
    .FLOW_BITS (FLOW_BITS)
) u_flow_state_checks (
    .clk             (clk),
    .rst             (rst),
    .hold_request    (hold_request),
    .mode            (mode),
    .walk_index      (walk_index),
    .walk_op         (walk_op),
    .walk_write_slot (walk_write_slot),
    .memory_ce       (memory_ce),
    .read_valid      (read_valid),
    .update_valid    (update_valid),
    .init_op         (init_op),
    .axi_op          (axi_op)
);
