// =============================================================================
// descriptor_port.sv : descriptor handshake and accept register of one port
// =============================================================================
module descriptor_port #(
    parameter int FLOW_BITS = 8
) (
    input  logic                 clk,
    input  logic                 rst,

    input  logic                 decide,
    input  logic                 core_ready,
    input  logic                 fifo_room,

    input  logic                 desc_valid,
    output logic                 desc_ready,
    input  logic [FLOW_BITS-1:0] desc_flow,
    input  logic [13:0]          desc_length,
    input  logic [47:0]          desc_arrival,
    input  logic [19:0]          desc_handle,
    input  logic [6:0]           desc_loss_profile,
    input  logic [2:0]           desc_delay_profile,
    input  logic                 desc_reorder,

    input  logic                 port_open,
    input  logic [47:0]          port_floor,

    output logic                 acc_valid,
    output logic [FLOW_BITS-1:0] acc_flow,
    output logic [13:0]          acc_length,
    output logic [47:0]          acc_arrival,
    output logic [19:0]          acc_handle,
    output logic [6:0]           acc_loss_profile,
    output logic [2:0]           acc_delay_profile,
    output logic                 acc_reorder,

    output logic                 hold_valid,
    output logic                 initialised
);

    // ---------------------------------------------------------------------------
    // Input registers
    // ---------------------------------------------------------------------------
    // The arrival register doubles as the accept register's arrival field and as
    // the arrival of a hold request, since the source keeps the descriptor
    // stable until its handshake.
    logic        valid_sampled;
    logic        open_sampled;
    logic        open_before;
    logic [47:0] floor_sampled;
    logic [47:0] latest_arrival;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_sampled <= 1'b0;
            open_sampled  <= 1'b0;
            open_before   <= 1'b0;
        end else begin
            valid_sampled <= desc_valid;
            open_sampled  <= port_open;
            open_before   <= open_sampled;
        end
    end

    always_ff @(posedge clk) begin
        floor_sampled <= port_floor;
    end

    // ---------------------------------------------------------------------------
    // Accept register
    // ---------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            acc_valid <= 1'b0;
        end else begin
            acc_valid <= desc_valid & desc_ready;
        end
    end

    always_ff @(posedge clk) begin
        acc_flow          <= desc_flow;
        acc_length        <= desc_length;
        acc_arrival       <= desc_arrival;
        acc_handle        <= desc_handle;
        acc_loss_profile  <= desc_loss_profile;
        acc_delay_profile <= desc_delay_profile;
        acc_reorder       <= desc_reorder;
    end

    // ---------------------------------------------------------------------------
    // Hold requests
    // ---------------------------------------------------------------------------
    // A request stays outstanding until port_open is seen rising. The open flag
    // can still read high for a few cycles after a gap request, so a level
    // would end the request too early.
    logic        open_rising;
    logic        hold_outstanding;
    logic [16:0] distance_high;
    logic [16:0] idle_high;
    logic        gap;
    logic        need_hold;
    logic        can_accept;

    assign open_rising   = open_sampled & ~open_before;
    assign distance_high = acc_arrival[47:31] - floor_sampled[47:31] - 17'(acc_arrival[30:0] < floor_sampled[30:0]);
    assign idle_high     = acc_arrival[47:31] - latest_arrival[47:31] - 17'(acc_arrival[30:0] < latest_arrival[30:0]);
    assign gap           = (|distance_high) | (|idle_high);
    assign need_hold     = core_ready & valid_sampled & ~hold_outstanding & (~initialised | (open_sampled & gap));
    assign can_accept    = core_ready & valid_sampled & ~hold_outstanding & initialised & open_sampled & ~gap & fifo_room;

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid       <= 1'b0;
            hold_outstanding <= 1'b0;
            initialised      <= 1'b0;
        end else begin
            hold_valid <= decide & need_hold;
            if (decide & need_hold) begin
                hold_outstanding <= 1'b1;
            end else if (open_rising) begin
                hold_outstanding <= 1'b0;
            end
            if (open_rising) begin
                initialised <= 1'b1;
            end
        end
    end

    // Latest accepted arrival, T. An idle just under 2^48 ns leaves A - G small
    // modulo 2^48, so the gap is also measured from T. A hold loads the held
    // arrival, because the initialization or rebuild that follows sets T to it.
    always_ff @(posedge clk) begin
        if ((decide & need_hold) | acc_valid) begin
            latest_arrival <= acc_arrival;
        end
    end

    // ---------------------------------------------------------------------------
    // Ready
    // ---------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            desc_ready <= 1'b0;
        end else begin
            desc_ready <= decide & can_accept;
        end
    end

endmodule
