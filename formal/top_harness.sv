// =============================================================================
// top_harness.sv : clocks, resets and free inputs around the top level
// =============================================================================
module top_harness;

    // Clocks: axi_clk rises with every second rise of clk
    logic clk = 1'b0;
    logic axi_clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
        if (!clk) begin
            axi_clk <= !axi_clk;
        end
    end

    // Resets start asserted and last at least their minimum lengths
    (* anyseq *) logic rst_n_free;
    (* anyseq *) logic axi_rst_n_free;

    logic       rst_n = 1'b0;
    logic       axi_rst_n = 1'b0;
    logic [4:0] core_low = '0;
    logic [3:0] axi_low = '0;

    always @($global_clock) begin
        if (clk) begin
            if (rst_n || core_low >= 5'd16) begin
                rst_n <= rst_n_free;
            end
            core_low <= rst_n ? 5'd0 : ((core_low == 5'd31) ? core_low : core_low + 5'd1);
        end
        if (clk && axi_clk) begin
            if (axi_rst_n || axi_low >= 4'd8) begin
                axi_rst_n <= axi_rst_n_free;
            end
            axi_low <= axi_rst_n ? 4'd0 : ((axi_low == 4'd15) ? axi_low : axi_low + 4'd1);
        end
    end

    // Free inputs
    (* anyseq *) logic [7:0]     desc_valid;
    (* anyseq *) logic [63:0]    desc_flow;
    (* anyseq *) logic [111:0]   desc_length;
    (* anyseq *) logic [383:0]   desc_arrival;
    (* anyseq *) logic [159:0]   desc_handle;
    (* anyseq *) logic [55:0]    desc_loss_profile;
    (* anyseq *) logic [23:0]    desc_delay_profile;
    (* anyseq *) logic [7:0]     desc_reorder;
    (* anyseq *) logic [7:0]     verdict_ready;
    (* anyseq *) logic [17:0]    axi_awaddr;
    (* anyseq *) logic           axi_awvalid;
    (* anyseq *) logic [31:0]    axi_wdata;
    (* anyseq *) logic [3:0]     axi_wstrb;
    (* anyseq *) logic           axi_wvalid;
    (* anyseq *) logic           axi_bready;
    (* anyseq *) logic [17:0]    axi_araddr;
    (* anyseq *) logic           axi_arvalid;
    (* anyseq *) logic           axi_rready;

    logic [7:0]    desc_ready;
    logic [7:0]    verdict_valid;
    logic [159:0]  verdict_handle;
    logic [7:0]    verdict_drop;
    logic [383:0]  verdict_release;
    logic          axi_awready;
    logic          axi_wready;
    logic [1:0]    axi_bresp;
    logic          axi_bvalid;
    logic          axi_arready;
    logic [31:0]   axi_rdata;
    logic [1:0]    axi_rresp;
    logic          axi_rvalid;
    logic [1087:0] bus_out;
    logic [23:0]   scan_out;

    impairment_engine dut (
        .clk                (clk),
        .axi_clk            (axi_clk),
        .rst_n              (rst_n),
        .axi_rst_n          (axi_rst_n),
        .desc_valid         (desc_valid),
        .desc_ready         (desc_ready),
        .desc_flow          (desc_flow),
        .desc_length        (desc_length),
        .desc_arrival       (desc_arrival),
        .desc_handle        (desc_handle),
        .desc_loss_profile  (desc_loss_profile),
        .desc_delay_profile (desc_delay_profile),
        .desc_reorder       (desc_reorder),
        .verdict_valid      (verdict_valid),
        .verdict_ready      (verdict_ready),
        .verdict_handle     (verdict_handle),
        .verdict_drop       (verdict_drop),
        .verdict_release    (verdict_release),
        .axi_awaddr         (axi_awaddr),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_bresp          (axi_bresp),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .axi_araddr         (axi_araddr),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .bus_in             ('0),
        .bus_out            (bus_out),
        .scan_en            (1'b0),
        .scan_in            ('0),
        .scan_out           (scan_out)
    );

endmodule
