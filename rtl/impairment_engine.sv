// =============================================================================
// impairment_engine.sv : top level of the impairment engine (port shell)
// =============================================================================
module impairment_engine #(
    parameter int FLOWS_PER_PORT = 256,
    parameter int FLOW_BITS      = $clog2(FLOWS_PER_PORT)
) (
    input  logic                   clk,
    input  logic                   axi_clk,
    input  logic                   rst_n,
    input  logic                   axi_rst_n,

    input  logic [7:0]             desc_valid,
    output logic [7:0]             desc_ready,
    input  logic [8*FLOW_BITS-1:0] desc_flow,
    input  logic [8*14-1:0]        desc_length,
    input  logic [8*48-1:0]        desc_arrival,
    input  logic [8*20-1:0]        desc_handle,
    input  logic [8*7-1:0]         desc_loss_profile,
    input  logic [8*3-1:0]         desc_delay_profile,
    input  logic [7:0]             desc_reorder,

    output logic [7:0]             verdict_valid,
    input  logic [7:0]             verdict_ready,
    output logic [8*20-1:0]        verdict_handle,
    output logic [7:0]             verdict_drop,
    output logic [8*48-1:0]        verdict_release,

    input  logic [17:0]            axi_awaddr,
    input  logic                   axi_awvalid,
    output logic                   axi_awready,
    input  logic [31:0]            axi_wdata,
    input  logic [3:0]             axi_wstrb,
    input  logic                   axi_wvalid,
    output logic                   axi_wready,
    output logic [1:0]             axi_bresp,
    output logic                   axi_bvalid,
    input  logic                   axi_bready,
    input  logic [17:0]            axi_araddr,
    input  logic                   axi_arvalid,
    output logic                   axi_arready,
    output logic [31:0]            axi_rdata,
    output logic [1:0]             axi_rresp,
    output logic                   axi_rvalid,
    input  logic                   axi_rready,

    input  logic [1087:0]          bus_in,
    output logic [1087:0]          bus_out,

    input  logic                   scan_en,
    input  logic [23:0]            scan_in,
    output logic [23:0]            scan_out
);

    localparam int VERDICT_DEPTH = 4;

    // ---------------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------------
    // Both resets are synchronized on assertion and release. The core reset
    // reaches the partitions through one register here and one in each
    // partition, and the top's own core logic takes a copy of equal delay, so
    // every slot counter leaves reset in the same cycle.
    logic core_rst_n_sync;
    logic axi_rst_n_sync;
    logic core_rst;
    logic top_rst;
    logic axi_rst;

    sync_2ff u_core_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n_sync)
    );

    sync_2ff u_axi_rst_sync (
        .clk (axi_clk),
        .d   (axi_rst_n),
        .q   (axi_rst_n_sync)
    );

    always_ff @(posedge clk) begin
        core_rst <= ~core_rst_n_sync;
        top_rst  <= core_rst;
    end

    assign axi_rst = ~axi_rst_n_sync;

    // ---------------------------------------------------------------------------
    // Slot phase
    // ---------------------------------------------------------------------------
    logic [1:0] phase;

    slot_counter u_slot_counter (
        .clk   (clk),
        .rst   (top_rst),
        .phase (phase)
    );

    // ---------------------------------------------------------------------------
    // AXI4-Lite slave and core requests
    // ---------------------------------------------------------------------------
    logic         req_valid;
    logic         req_tag;
    logic         req_counter;
    logic [2:0]   req_target;
    logic [3:0]   req_lanes;
    logic [2:0]   req_port;
    logic [8:0]   req_index;
    logic [2:0]   req_word;
    logic [127:0] req_data;

    logic         core_ready;
    logic         core_busy;
    logic         ack_valid;
    logic         ack_tag;
    logic [31:0]  ack_data;
    logic [7:0]   port_initialised;

    axi_lite_slave #(
        .FLOWS_PER_PORT (FLOWS_PER_PORT)
    ) u_axi_lite_slave (
        .axi_clk          (axi_clk),
        .rst              (axi_rst),
        .axi_awaddr       (axi_awaddr),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_bresp        (axi_bresp),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_araddr       (axi_araddr),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .req_valid        (req_valid),
        .req_tag          (req_tag),
        .req_counter      (req_counter),
        .req_target       (req_target),
        .req_lanes        (req_lanes),
        .req_port         (req_port),
        .req_index        (req_index),
        .req_word         (req_word),
        .req_data         (req_data),
        .core_ready       (core_ready),
        .core_busy        (core_busy),
        .ack_valid        (ack_valid),
        .ack_tag          (ack_tag),
        .ack_data         (ack_data),
        .port_initialised (port_initialised)
    );

    logic                 tw_valid;
    logic [3:0]           tw_lanes;
    logic [2:0]           tw_target;
    logic [8:0]           tw_addr;
    logic [127:0]         tw_data;

    logic                 cnt_req_valid;
    logic [1:0]           cnt_req_op;
    logic [2:0]           cnt_req_port;
    logic [FLOW_BITS-1:0] cnt_req_flow;
    logic [2:0]           cnt_req_word;
    logic                 cnt_rsp_valid;
    logic [31:0]          cnt_rsp_data;
    logic                 stats_ready;

    core_request_unit #(
        .FLOW_BITS (FLOW_BITS)
    ) u_core_request_unit (
        .clk           (clk),
        .rst           (top_rst),
        .phase         (phase),
        .stats_ready   (stats_ready),
        .req_valid     (req_valid),
        .req_tag       (req_tag),
        .req_counter   (req_counter),
        .req_target    (req_target),
        .req_lanes     (req_lanes),
        .req_port      (req_port),
        .req_index     (req_index),
        .req_word      (req_word),
        .req_data      (req_data),
        .core_ready    (core_ready),
        .core_busy     (core_busy),
        .ack_valid     (ack_valid),
        .ack_tag       (ack_tag),
        .ack_data      (ack_data),
        .tw_valid      (tw_valid),
        .tw_lanes      (tw_lanes),
        .tw_target     (tw_target),
        .tw_addr       (tw_addr),
        .tw_data       (tw_data),
        .cnt_req_valid (cnt_req_valid),
        .cnt_req_op    (cnt_req_op),
        .cnt_req_port  (cnt_req_port),
        .cnt_req_flow  (cnt_req_flow),
        .cnt_req_word  (cnt_req_word),
        .cnt_rsp_valid (cnt_rsp_valid),
        .cnt_rsp_data  (cnt_rsp_data)
    );

    // ---------------------------------------------------------------------------
    // Descriptor ports and verdict queues
    // ---------------------------------------------------------------------------
    logic [7:0]             acc_valid;
    logic [8*FLOW_BITS-1:0] acc_flow;
    logic [8*14-1:0]        acc_length;
    logic [8*48-1:0]        acc_arrival;
    logic [8*20-1:0]        acc_handle;
    logic [8*7-1:0]         acc_loss_profile;
    logic [8*3-1:0]         acc_delay_profile;
    logic [7:0]             acc_reorder;
    logic [7:0]             hold_valid;

    logic [7:0]             port_open;
    logic [8*48-1:0]        port_floor;
    logic [7:0]             vrd_valid;
    logic [8*20-1:0]        vrd_handle;
    logic [7:0]             vrd_drop;
    logic [8*48-1:0]        vrd_release;

    logic [7:0]             fifo_room;

    for (genvar p = 0; p < 8; p++) begin : g_port
        // Even ports are accepted at the end of phase 0, odd ports at the end
        // of phase 1, and ready is decided one cycle earlier.
        localparam logic [1:0] DECIDE_PHASE = (p % 2 == 0) ? 2'd2 : 2'd0;

        descriptor_port #(
            .FLOW_BITS (FLOW_BITS)
        ) u_descriptor_port (
            .clk                (clk),
            .rst                (top_rst),
            .decide             (phase == DECIDE_PHASE),
            .core_ready         (core_ready),
            .fifo_room          (fifo_room[p]),
            .desc_valid         (desc_valid[p]),
            .desc_ready         (desc_ready[p]),
            .desc_flow          (desc_flow[p*FLOW_BITS +: FLOW_BITS]),
            .desc_length        (desc_length[p*14 +: 14]),
            .desc_arrival       (desc_arrival[p*48 +: 48]),
            .desc_handle        (desc_handle[p*20 +: 20]),
            .desc_loss_profile  (desc_loss_profile[p*7 +: 7]),
            .desc_delay_profile (desc_delay_profile[p*3 +: 3]),
            .desc_reorder       (desc_reorder[p]),
            .port_open          (port_open[p]),
            .port_floor         (port_floor[p*48 +: 48]),
            .acc_valid          (acc_valid[p]),
            .acc_flow           (acc_flow[p*FLOW_BITS +: FLOW_BITS]),
            .acc_length         (acc_length[p*14 +: 14]),
            .acc_arrival        (acc_arrival[p*48 +: 48]),
            .acc_handle         (acc_handle[p*20 +: 20]),
            .acc_loss_profile   (acc_loss_profile[p*7 +: 7]),
            .acc_delay_profile  (acc_delay_profile[p*3 +: 3]),
            .acc_reorder        (acc_reorder[p]),
            .hold_valid         (hold_valid[p]),
            .initialised        (port_initialised[p])
        );

        verdict_fifo #(
            .DEPTH (VERDICT_DEPTH)
        ) u_verdict_fifo (
            .clk          (clk),
            .rst          (top_rst),
            .reserve      (acc_valid[p]),
            .room         (fifo_room[p]),
            .push         (vrd_valid[p]),
            .push_handle  (vrd_handle[p*20 +: 20]),
            .push_drop    (vrd_drop[p]),
            .push_release (vrd_release[p*48 +: 48]),
            .out_valid    (verdict_valid[p]),
            .out_ready    (verdict_ready[p]),
            .out_handle   (verdict_handle[p*20 +: 20]),
            .out_drop     (verdict_drop[p]),
            .out_release  (verdict_release[p*48 +: 48])
        );
    end

    // ---------------------------------------------------------------------------
    // Table-write fan-out, second stage
    // ---------------------------------------------------------------------------
    logic [3:0]   lane_tw_valid;
    logic [2:0]   lane_tw_target [4];
    logic [8:0]   lane_tw_addr   [4];
    logic [127:0] lane_tw_data   [4];

    for (genvar k = 0; k < 4; k++) begin : g_fanout
        always_ff @(posedge clk) begin
            if (top_rst) begin
                lane_tw_valid[k] <= 1'b0;
            end else begin
                lane_tw_valid[k] <= tw_valid & tw_lanes[k];
            end
        end

        always_ff @(posedge clk) begin
            lane_tw_target[k] <= tw_target;
            lane_tw_addr[k]   <= tw_addr;
            lane_tw_data[k]   <= tw_data;
        end
    end

    // ---------------------------------------------------------------------------
    // Lane pairs
    // ---------------------------------------------------------------------------
    // The bus passes from the north edge through each lane pair's station to the
    // south edge, with no flop of the top in between.
    logic [1087:0]          bus_link [5];
    logic [8*FLOW_BITS-1:0] evt_flow;
    logic [8*14-1:0]        evt_length;
    logic [7:0]             evt_valid;
    logic [7:0]             evt_drop;
    logic [7:0]             evt_reorder;
    logic [15:0]            lane_scan_out;
    logic [3:0]             statistics_scan_out;

    assign bus_link[0] = bus_in;
    assign bus_out     = bus_link[4];

    lane_pair u_lane_pair_0 (
        .clk               (clk),
        .core_rst          (core_rst),
        .acc_valid         (acc_valid[1:0]),
        .acc_flow          (acc_flow[2*FLOW_BITS-1:0]),
        .acc_length        (acc_length[27:0]),
        .acc_arrival       (acc_arrival[95:0]),
        .acc_handle        (acc_handle[39:0]),
        .acc_loss_profile  (acc_loss_profile[13:0]),
        .acc_delay_profile (acc_delay_profile[5:0]),
        .acc_reorder       (acc_reorder[1:0]),
        .hold_valid        (hold_valid[1:0]),
        .hold_arrival      (acc_arrival[95:0]),
        .port_open         (port_open[1:0]),
        .port_floor        (port_floor[95:0]),
        .vrd_valid         (vrd_valid[1:0]),
        .vrd_handle        (vrd_handle[39:0]),
        .vrd_drop          (vrd_drop[1:0]),
        .vrd_release       (vrd_release[95:0]),
        .tw_valid          (lane_tw_valid[0]),
        .tw_target         (lane_tw_target[0]),
        .tw_addr           (lane_tw_addr[0]),
        .tw_data           (lane_tw_data[0]),
        .evt_valid         (evt_valid[1:0]),
        .evt_flow          (evt_flow[2*FLOW_BITS-1:0]),
        .evt_length        (evt_length[27:0]),
        .evt_drop          (evt_drop[1:0]),
        .evt_reorder       (evt_reorder[1:0]),
        .bus_in            (bus_link[0]),
        .bus_out           (bus_link[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (lane_scan_out[3:0])
    );

    lane_pair u_lane_pair_1 (
        .clk               (clk),
        .core_rst          (core_rst),
        .acc_valid         (acc_valid[3:2]),
        .acc_flow          (acc_flow[2*FLOW_BITS +: 2*FLOW_BITS]),
        .acc_length        (acc_length[55:28]),
        .acc_arrival       (acc_arrival[191:96]),
        .acc_handle        (acc_handle[79:40]),
        .acc_loss_profile  (acc_loss_profile[27:14]),
        .acc_delay_profile (acc_delay_profile[11:6]),
        .acc_reorder       (acc_reorder[3:2]),
        .hold_valid        (hold_valid[3:2]),
        .hold_arrival      (acc_arrival[191:96]),
        .port_open         (port_open[3:2]),
        .port_floor        (port_floor[191:96]),
        .vrd_valid         (vrd_valid[3:2]),
        .vrd_handle        (vrd_handle[79:40]),
        .vrd_drop          (vrd_drop[3:2]),
        .vrd_release       (vrd_release[191:96]),
        .tw_valid          (lane_tw_valid[1]),
        .tw_target         (lane_tw_target[1]),
        .tw_addr           (lane_tw_addr[1]),
        .tw_data           (lane_tw_data[1]),
        .evt_valid         (evt_valid[3:2]),
        .evt_flow          (evt_flow[2*FLOW_BITS +: 2*FLOW_BITS]),
        .evt_length        (evt_length[55:28]),
        .evt_drop          (evt_drop[3:2]),
        .evt_reorder       (evt_reorder[3:2]),
        .bus_in            (bus_link[1]),
        .bus_out           (bus_link[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (lane_scan_out[7:4])
    );

    lane_pair u_lane_pair_2 (
        .clk               (clk),
        .core_rst          (core_rst),
        .acc_valid         (acc_valid[5:4]),
        .acc_flow          (acc_flow[4*FLOW_BITS +: 2*FLOW_BITS]),
        .acc_length        (acc_length[83:56]),
        .acc_arrival       (acc_arrival[287:192]),
        .acc_handle        (acc_handle[119:80]),
        .acc_loss_profile  (acc_loss_profile[41:28]),
        .acc_delay_profile (acc_delay_profile[17:12]),
        .acc_reorder       (acc_reorder[5:4]),
        .hold_valid        (hold_valid[5:4]),
        .hold_arrival      (acc_arrival[287:192]),
        .port_open         (port_open[5:4]),
        .port_floor        (port_floor[287:192]),
        .vrd_valid         (vrd_valid[5:4]),
        .vrd_handle        (vrd_handle[119:80]),
        .vrd_drop          (vrd_drop[5:4]),
        .vrd_release       (vrd_release[287:192]),
        .tw_valid          (lane_tw_valid[2]),
        .tw_target         (lane_tw_target[2]),
        .tw_addr           (lane_tw_addr[2]),
        .tw_data           (lane_tw_data[2]),
        .evt_valid         (evt_valid[5:4]),
        .evt_flow          (evt_flow[4*FLOW_BITS +: 2*FLOW_BITS]),
        .evt_length        (evt_length[83:56]),
        .evt_drop          (evt_drop[5:4]),
        .evt_reorder       (evt_reorder[5:4]),
        .bus_in            (bus_link[2]),
        .bus_out           (bus_link[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (lane_scan_out[11:8])
    );

    lane_pair u_lane_pair_3 (
        .clk               (clk),
        .core_rst          (core_rst),
        .acc_valid         (acc_valid[7:6]),
        .acc_flow          (acc_flow[6*FLOW_BITS +: 2*FLOW_BITS]),
        .acc_length        (acc_length[111:84]),
        .acc_arrival       (acc_arrival[383:288]),
        .acc_handle        (acc_handle[159:120]),
        .acc_loss_profile  (acc_loss_profile[55:42]),
        .acc_delay_profile (acc_delay_profile[23:18]),
        .acc_reorder       (acc_reorder[7:6]),
        .hold_valid        (hold_valid[7:6]),
        .hold_arrival      (acc_arrival[383:288]),
        .port_open         (port_open[7:6]),
        .port_floor        (port_floor[383:288]),
        .vrd_valid         (vrd_valid[7:6]),
        .vrd_handle        (vrd_handle[159:120]),
        .vrd_drop          (vrd_drop[7:6]),
        .vrd_release       (vrd_release[383:288]),
        .tw_valid          (lane_tw_valid[3]),
        .tw_target         (lane_tw_target[3]),
        .tw_addr           (lane_tw_addr[3]),
        .tw_data           (lane_tw_data[3]),
        .evt_valid         (evt_valid[7:6]),
        .evt_flow          (evt_flow[6*FLOW_BITS +: 2*FLOW_BITS]),
        .evt_length        (evt_length[111:84]),
        .evt_drop          (evt_drop[7:6]),
        .evt_reorder       (evt_reorder[7:6]),
        .bus_in            (bus_link[3]),
        .bus_out           (bus_link[4]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (lane_scan_out[15:12])
    );

    // ---------------------------------------------------------------------------
    // Statistics
    // ---------------------------------------------------------------------------
    statistics u_statistics (
        .clk           (clk),
        .core_rst      (core_rst),
        .evt_valid     (evt_valid),
        .evt_flow      (evt_flow),
        .evt_length    (evt_length),
        .evt_drop      (evt_drop),
        .evt_reorder   (evt_reorder),
        .cnt_req_valid (cnt_req_valid),
        .cnt_req_op    (cnt_req_op),
        .cnt_req_port  (cnt_req_port),
        .cnt_req_flow  (cnt_req_flow),
        .cnt_req_word  (cnt_req_word),
        .cnt_rsp_valid (cnt_rsp_valid),
        .cnt_rsp_data  (cnt_rsp_data),
        .stats_ready   (stats_ready),
        .scan_en       (scan_en),
        .scan_in       (scan_in[19:16]),
        .scan_out      (statistics_scan_out)
    );

    // ---------------------------------------------------------------------------
    // Scan
    // ---------------------------------------------------------------------------
    // The partitions' chains (0 to 19) are stitched inside their own layouts
    // and pass straight through. The top's chains (20 to 23) are stitched
    // after placement, so their outputs are tied off here.
    logic unused_scan;

    assign unused_scan = ^scan_in[23:20];
    assign scan_out    = {4'b0, statistics_scan_out, lane_scan_out};

endmodule
