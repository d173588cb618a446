// =============================================================================
// descriptor_port_checks.sv : accepted arrivals within the gap of T
// =============================================================================
module descriptor_port_checks (
    input logic        clk,
    input logic        rst,
    input logic        decide,
    input logic        desc_valid,
    input logic        desc_ready,
    input logic [47:0] desc_arrival,
    input logic        hold_valid,
    input logic        port_open,
    input logic        acc_valid,
    input logic [47:0] acc_arrival,
    input logic [47:0] latest_arrival,
    input logic        initialised
);

    // Slot phase
    logic [1:0] phase;
    logic       started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
        phase   <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end

    always @* begin
        assume (phase != 2'd3);
        assume (decide == (phase == 2'd0));
        if (!started) begin
            assume (rst);
        end
    end

    // Source keeps a descriptor until its handshake
    always @(posedge clk) begin
        if (started && $past(desc_valid && !desc_ready)) begin
            assume (desc_valid);
            assume (desc_arrival == $past(desc_arrival));
        end
    end

    // The lane pair opens the port only after the initialization or rebuild
    // that a hold request starts, and is reset with the port
    logic open_before;
    logic open_requested;

    always @(posedge clk) begin
        open_before <= port_open;
        if (rst) begin
            open_requested <= 1'b0;
        end else if (hold_valid) begin
            open_requested <= 1'b1;
        end else if (port_open && !open_before) begin
            open_requested <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (started && $past(rst)) begin
            assume (!port_open);
        end
        if (started && !$past(rst) && port_open && !open_before) begin
            assume (open_requested);
        end
    end

    // T: the arrival of the last descriptor accepted or held
    logic        latest_known;
    logic [47:0] latest;
    logic [47:0] distance;

    always @(posedge clk) begin
        if (rst) begin
            latest_known <= 1'b0;
        end else if ((desc_valid && desc_ready) || hold_valid) begin
            latest_known <= 1'b1;
            latest       <= desc_arrival;
        end
    end

    assign distance = desc_arrival - latest;

    // An accepted descriptor follows a hold since the reset, and arrives
    // less than 2^31 ns after T, counted modulo 2^48
    always @(posedge clk) begin
        if (started && !rst && desc_valid && desc_ready) begin
            assert (latest_known);
            assert (distance < 48'h0000_8000_0000);
        end
    end

    // Invariants that make the induction close, left out of the bounded
    // task so that it judges the rule alone. The port's own copy of T lags
    // the accept by one cycle, and leads a hold's by one.
`ifndef LEAVE_OUT_INVARIANTS
    always @(posedge clk) begin
        if (started) begin
            if (latest_known && !acc_valid && !hold_valid) begin
                assert (latest_arrival == latest);
            end
            if (latest_known && acc_valid) begin
                assert (acc_arrival == latest);
            end
            if (hold_valid) begin
                assert (desc_valid && desc_arrival == latest_arrival);
            end
            if (desc_ready) begin
                assert (desc_valid && desc_arrival == acc_arrival);
                assert (latest_known && ((acc_arrival - latest_arrival) < 48'h0000_8000_0000));
            end
            if (initialised || open_requested) begin
                assert (latest_known);
            end
        end
    end
`endif

endmodule

bind descriptor_port descriptor_port_checks u_gap_checks (
    .clk          (clk),
    .rst          (rst),
    .decide       (decide),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_arrival (desc_arrival),
    .hold_valid   (hold_valid),
    .port_open    (port_open),
    .acc_valid    (acc_valid),
    .acc_arrival  (acc_arrival),
    .latest_arrival (latest_arrival),
    .initialised  (initialised)
);
