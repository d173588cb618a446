// =============================================================================
// lane_pair_checks.sv : table command address use in the lane pair
// =============================================================================
module lane_pair_checks (
    input logic       clk,
    input logic [2:0] command_target,
    input logic       any_read,
    input logic       loss_ce,
    input logic       even_ce,
    input logic       odd_ce,
    input logic [1:0] flow_state_write
);

    localparam logic [2:0] TARGET_DELAY_EVEN   = 3'd1;
    localparam logic [2:0] TARGET_DELAY_ODD    = 3'd2;
    localparam logic [2:0] TARGET_FLOW_STATE_A = 3'd5;
    localparam logic [2:0] TARGET_FLOW_STATE_B = 3'd6;

    // Bit 7 of the command address reaches an enabled memory only in a
    // delay-table write or a flow-state write. The loss table takes bits 6:0.
    always @(posedge clk) begin
        if (even_ce && !any_read) begin
            assert (command_target == TARGET_DELAY_EVEN);
        end
        if (odd_ce && !any_read) begin
            assert (command_target == TARGET_DELAY_ODD);
        end
        if (flow_state_write[0]) begin
            assert (command_target == TARGET_FLOW_STATE_A);
        end
        if (flow_state_write[1]) begin
            assert (command_target == TARGET_FLOW_STATE_B);
        end
    end

endmodule

bind lane_pair lane_pair_checks u_lane_pair_checks (
    .clk              (clk),
    .command_target   (command_target),
    .any_read         (any_read),
    .loss_ce          (loss_ce),
    .even_ce          (even_ce),
    .odd_ce           (odd_ce),
    .flow_state_write (flow_state_write)
);
