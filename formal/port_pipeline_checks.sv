// =============================================================================
// port_pipeline_checks.sv : a packet's read is followed by its update
// =============================================================================
module port_pipeline_checks #(
    parameter int FLOW_BITS = 8
) (
    input logic                 clk,
    input logic                 rst,
    input logic                 valid5,
    input logic [FLOW_BITS-1:0] flow5,
    input logic                 valid6,
    input logic [FLOW_BITS-1:0] flow6
);

    logic past_valid = 1'b0;

    always @(posedge clk) begin
        past_valid <= 1'b1;
    end

    // The packet in the last-read stage writes its own flow's entry in the
    // next cycle, so any walk write to that entry in between is overwritten
    always @(posedge clk) begin
        if (past_valid && $past(valid5) && !$past(rst)) begin
            assert (valid6);
            assert (flow6 == $past(flow5));
        end
    end

endmodule

bind port_pipeline port_pipeline_checks #(
    .FLOW_BITS (FLOW_BITS)
) u_port_pipeline_checks (
    .clk    (clk),
    .rst    (rst),
    .valid5 (valid5),
    .flow5  (flow5),
    .valid6 (valid6),
    .flow6  (flow6)
);
