// =============================================================================
// top_interface_checks.sv : the top's guarantees at the partition inputs
// =============================================================================
module top_interface_checks (
    input logic         clk,
    input logic         core_rst,
    input logic         core_ready,
    input logic [3:0]   lane_tw_valid,
    input logic [2:0]   lane_tw_target [4],
    input logic [7:0]   hold_valid,
    input logic [7:0]   port_open,
    input logic [7:0]   acc_valid,
    input logic         cnt_req_valid,
    input logic [1:0]   cnt_req_op,
    input logic [2:0]   cnt_req_port,
    input logic [7:0]   cnt_req_flow,
    input logic [2:0]   cnt_req_word,
    input logic         cnt_rsp_valid,
    input logic [31:0]  cnt_rsp_data,
    input logic         stats_ready,
    input logic         axi_clk,
    input logic         axi_rst,
    input logic [17:0]  axi_araddr,
    input logic         axi_arvalid,
    input logic         axi_arready,
    input logic [31:0]  axi_rdata,
    input logic [1:0]   axi_rresp,
    input logic         axi_rvalid,
    input logic         axi_rready
);

    localparam logic [2:0] TARGET_SEED_A       = 3'd3;
    localparam logic [2:0] TARGET_SEED_B       = 3'd4;
    localparam logic [2:0] TARGET_FLOW_STATE_A = 3'd5;
    localparam logic [2:0] TARGET_FLOW_STATE_B = 3'd6;

    // A command is held this long after it reaches the lane pair, and no other
    // follows in that time. A flow-state write that meets a drain is done
    // about nine cycles after its command.
    localparam int HOLD_CYCLES = 12;

    // Partition reset registers, one clk behind core_rst. Nothing is judged
    // before a reset has passed every register of the top.
    logic       partition_rst;
    logic       past_valid = 1'b0;
    logic [1:0] reset_cycles = 2'd0;

    always @(posedge clk) begin
        partition_rst <= core_rst;
        reset_cycles  <= !core_rst ? 2'd0 : ((reset_cycles == 2'd3) ? reset_cycles : reset_cycles + 2'd1);
        if (reset_cycles == 2'd3) begin
            past_valid <= 1'b1;
        end
    end

    // The lane pair's port_open is reset with it
    always @(posedge clk) begin
        if (past_valid && $past(partition_rst)) begin
            assume (port_open == 8'h00);
        end
    end

    // -------------------------------------------------------------------------
    // Table commands at each lane pair
    // -------------------------------------------------------------------------
    logic [2:0] held_target [4];
    logic [3:0] hold_left [4];
    logic [7:0] opened = 8'h00;

    always @(posedge clk) begin
        opened <= partition_rst ? 8'h00 : (opened | port_open);
    end

    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic table_command;

        assign table_command = lane_tw_valid[k] && (lane_tw_target[k] != TARGET_SEED_A) && (lane_tw_target[k] != TARGET_SEED_B);

        initial begin
            hold_left[k] = '0;
        end

        always @(posedge clk) begin
            if (partition_rst) begin
                hold_left[k] <= '0;
            end else if (table_command) begin
                hold_left[k]   <= 4'(HOLD_CYCLES);
                held_target[k] <= lane_tw_target[k];
            end else if (hold_left[k] != 4'd0) begin
                hold_left[k] <= hold_left[k] - 4'd1;
            end
        end

        always @(posedge clk) begin
            if (past_valid && !partition_rst) begin
                // target steady for two cycles before each command
                if (lane_tw_valid[k] && $past(past_valid)) begin
                    assert ($past(lane_tw_target[k]) == lane_tw_target[k]);
                    assert ($past(lane_tw_target[k], 2) == lane_tw_target[k]);
                end

                // and after it, with no second command meanwhile
                if (hold_left[k] != 4'd0) begin
                    assert (lane_tw_target[k] == held_target[k]);
                    assert (!lane_tw_valid[k]);
                end

                // flow-state writes only to a port that has opened
                if (lane_tw_valid[k] && lane_tw_target[k] == TARGET_FLOW_STATE_A) begin
                    assert (opened[2 * k] || port_open[2 * k]);
                end
                if (lane_tw_valid[k] && lane_tw_target[k] == TARGET_FLOW_STATE_B) begin
                    assert (opened[2 * k + 1] || port_open[2 * k + 1]);
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Hold requests in the last cycle of the partitions' reset
    // -------------------------------------------------------------------------
    always @(posedge clk) begin
        if (past_valid && $past(partition_rst) && !partition_rst) begin
            assert ($past(hold_valid) == 8'h00);
        end
    end

    // -------------------------------------------------------------------------
    // Statistics
    // -------------------------------------------------------------------------
    // core_ready is low in the cycle after any cycle of statistics' reset,
    // whatever stats_ready shows then
    always @(posedge clk) begin
        if (past_valid && $past(partition_rst)) begin
            assert (!core_ready);
        end
    end

    // Nothing is accepted before stats_ready has been seen since that reset
    logic stats_seen = 1'b0;

    always @(posedge clk) begin
        stats_seen <= partition_rst ? 1'b0 : (stats_seen | stats_ready);
    end

    always @(posedge clk) begin
        if (past_valid && acc_valid != 8'h00) begin
            assert (stats_seen);
        end
    end

    // Counter command fields steady from the cycle before the command until
    // the response
    logic        counter_pending = 1'b0;
    logic [15:0] counter_fields;

    always @(posedge clk) begin
        if (partition_rst || cnt_rsp_valid) begin
            counter_pending <= 1'b0;
        end else if (cnt_req_valid) begin
            counter_pending <= 1'b1;
        end
        counter_fields <= {cnt_req_op, cnt_req_port, cnt_req_flow, cnt_req_word};
    end

    always @(posedge clk) begin
        if (past_valid && !partition_rst && (cnt_req_valid || counter_pending)) begin
            assert ({cnt_req_op, cnt_req_port, cnt_req_flow, cnt_req_word} == counter_fields);
        end
    end

    // -------------------------------------------------------------------------
    // Counter read data
    // -------------------------------------------------------------------------
    // Statistics answers once for each command
    always @(posedge clk) begin
        if (cnt_rsp_valid) begin
            assume (counter_pending);
        end
    end

    // Left out of the induction task, where it stays undecided; the bounded
    // task checks it.
`ifndef LEAVE_OUT_READ_DATA
    // An OKAY counter read returns the response to its own read command, so
    // the data of a clear's response reaches no output
    logic        command_reads = 1'b0;
    logic [31:0] read_response;

    always @(posedge clk) begin
        if (cnt_req_valid) begin
            command_reads <= (cnt_req_op != 2'd2);
        end
        if (cnt_rsp_valid && command_reads) begin
            read_response <= cnt_rsp_data;
        end
    end

    logic counter_read = 1'b0;
    logic axi_valid = 1'b0;

    always @(posedge axi_clk) begin
        if (axi_rst) begin
            axi_valid <= 1'b1;
        end
        if (axi_arvalid && axi_arready) begin
            counter_read <= axi_araddr[17];
        end
        if (past_valid && axi_valid && axi_rvalid && axi_rready && counter_read && axi_rresp == 2'b00) begin
            assert (axi_rdata == read_response);
        end
    end
`endif

endmodule

bind impairment_engine top_interface_checks u_interface_checks (
    .clk           (clk),
    .core_rst      (core_rst),
    .core_ready    (core_ready),
    .lane_tw_valid (lane_tw_valid),
    .lane_tw_target (lane_tw_target),
    .hold_valid    (hold_valid),
    .port_open     (port_open),
    .acc_valid     (acc_valid),
    .cnt_req_valid (cnt_req_valid),
    .cnt_req_op    (cnt_req_op),
    .cnt_req_port  (cnt_req_port),
    .cnt_req_flow  (cnt_req_flow),
    .cnt_req_word  (cnt_req_word),
    .cnt_rsp_valid (cnt_rsp_valid),
    .cnt_rsp_data  (cnt_rsp_data),
    .stats_ready   (stats_ready),
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready)
);
