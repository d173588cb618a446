// =============================================================================
// counter_bank_checks.sv : a clear that meets an event of its flow
// =============================================================================
module counter_bank_checks (
    input logic         clk,
    input logic         rst,
    input logic         cmd_execute,
    input logic         cmd_is_clear,
    input logic         clear_hits_read,
    input logic [7:0]   cmd_index,
    input logic         write_valid,
    input logic [7:0]   write_flow,
    input logic [127:0] base_row
);

    logic past_valid = 1'b0;

    always @(posedge clk) begin
        past_valid <= 1'b1;
    end

    // The event's write follows in the next cycle, to the cleared row, and
    // counts from zero
    always @(posedge clk) begin
        if (past_valid && $past(cmd_execute && cmd_is_clear && clear_hits_read) && !$past(rst)) begin
            assert (write_valid);
            assert (write_flow == $past(cmd_index));
            assert (base_row == 128'd0);
        end
    end

endmodule

bind counter_bank counter_bank_checks u_counter_bank_checks (
    .clk             (clk),
    .rst             (rst),
    .cmd_execute     (cmd_execute),
    .cmd_is_clear    (cmd_is_clear),
    .clear_hits_read (clear_hits_read),
    .cmd_index       (cmd_index),
    .write_valid     (write_valid),
    .write_flow      (write_flow),
    .base_row        (base_row)
);
