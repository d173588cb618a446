// =============================================================================
// flow_state_unit.sv : per-port flow state, aging walk and rebuild
// =============================================================================
module flow_state_unit #(
    parameter int         FLOWS_PER_PORT = 256,
    parameter int         FLOW_BITS      = $clog2(FLOWS_PER_PORT),
    parameter logic [1:0] FREE_PHASE     = 2'd0
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic [1:0]           phase,

    input  logic                 hold_valid,
    input  logic [47:0]          hold_arrival,
    output logic                 port_open,
    output logic [47:0]          port_floor,

    input  logic                 arrival_valid,
    input  logic [47:0]          arrival,
    input  logic                 pipeline_busy,
    output logic [47:0]          walk_bound,

    input  logic                 read_valid,
    input  logic [FLOW_BITS-1:0] read_flow,
    input  logic                 last_read_valid,
    input  logic [FLOW_BITS-1:0] last_read_flow,

    input  logic                 update_valid,
    input  logic [FLOW_BITS-1:0] update_flow,
    input  logic                 good_to_bad,
    input  logic                 bad_to_good,
    input  logic                 loss_in_good,
    input  logic                 loss_in_bad,
    input  logic [32:0]          window_low,
    input  logic [33:0]          late_limit,
    input  logic [33:0]          floor_limit,
    input  logic [32:0]          release_low,
    input  logic [32:0]          floor_low,

    output logic                 result_drop,
    output logic                 result_late,
    output logic                 result_above_window,
    output logic [32:0]          result_previous,

    input  logic                 axi_write_valid,
    input  logic [FLOW_BITS-1:0] axi_write_flow,
    input  logic                 axi_write_state,
    output logic                 axi_write_done
);

    localparam int                   MACROS    = (FLOWS_PER_PORT > 256) ? FLOWS_PER_PORT / 256 : 1;
    localparam logic [FLOW_BITS-1:0] LAST_FLOW = FLOW_BITS'(FLOWS_PER_PORT - 1);

    localparam logic [2:0] MODE_CLOSED  = 3'd0;
    localparam logic [2:0] MODE_INIT    = 3'd1;
    localparam logic [2:0] MODE_OPEN    = 3'd2;
    localparam logic [2:0] MODE_DRAIN   = 3'd3;
    localparam logic [2:0] MODE_REBUILD = 3'd4;

    logic [2:0]           mode;
    logic [47:0]          start_arrival;
    logic [47:0]          latest_arrival;
    logic [47:0]          bound;
    logic [47:0]          floor_bound;
    logic [FLOW_BITS-1:0] init_index;
    logic [FLOW_BITS-1:0] walk_index;
    logic                 walk_write_pending;
    logic                 walk_skip;
    logic                 walk_fresh;
    logic [32:0]          walk_window_low;
    logic [33:0]          walk_limit;
    logic                 walk_all;
    logic                 last_op_read;
    logic [33:0]          entry;

    // Free cycle users: initialisation, then AXI write, then the walk
    logic free_cycle;
    logic walking;
    logic init_op;
    logic axi_op;
    logic walk_op;
    logic walk_read_op;
    logic walk_write_slot;
    logic walk_skip_now;
    logic walk_write_op;
    logic merge;

    assign free_cycle      = (phase == FREE_PHASE);
    assign walking         = (mode == MODE_OPEN) || (mode == MODE_REBUILD);
    assign init_op         = free_cycle && (mode == MODE_INIT);
    assign axi_op          = free_cycle && axi_write_valid && (walking || (mode == MODE_DRAIN));
    assign walk_op         = free_cycle && walking && !axi_write_valid;
    assign walk_read_op    = walk_op && !walk_write_pending;
    assign walk_write_slot = walk_op && walk_write_pending;
    assign walk_skip_now   = walk_skip || (last_read_valid && (last_read_flow == walk_index));
    assign walk_write_op   = walk_write_slot && !walk_skip_now;
    assign merge           = axi_op && last_read_valid && (last_read_flow == axi_write_flow);
    assign axi_write_done  = axi_op;

    // Release floor of the walk in progress
    logic [32:0] bound_floor_low;
    logic [32:0] start_floor_low;

    assign bound_floor_low = 33'(bound - 48'h0000_8000_0000);
    assign start_floor_low = 33'(start_arrival - 48'h0000_8000_0000);

    // Packet update, from the read register straight to the write pins. The
    // offset (previous - window_low) mod 2^33 is never formed: each limit comes
    // precomputed as window_low + bound, and whether the stored bits wrapped
    // below window_low picks how the one compare against the limit is read.
    logic [32:0] previous;
    logic        new_state;
    logic        drop;
    logic        above_window;
    logic        below_late;
    logic        below_floor;
    logic        within_late;
    logic        within_floor;
    logic        late;
    logic        keep_previous;
    logic [33:0] update_data;

    assign previous      = entry[32:0];
    assign new_state     = entry[33] ? !bad_to_good : good_to_bad;
    assign drop          = new_state ? loss_in_bad : loss_in_good;
    assign above_window  = (previous >= window_low);
    assign below_late    = (previous < late_limit[32:0]);
    assign below_floor   = (previous < floor_limit[32:0]);
    assign within_late   = above_window ? (late_limit[33] || below_late) : (late_limit[33] && below_late);
    assign within_floor  = above_window ? (floor_limit[33] || below_floor) : (floor_limit[33] && below_floor);
    assign late          = !within_late;
    assign keep_previous = drop ? !within_floor : late;
    assign update_data   = {new_state, keep_previous ? previous : (drop ? floor_low : release_low)};

    // Walk update, with the same compare in the window of the last walk
    logic        walk_above_window;
    logic        walk_below_limit;
    logic        walk_raise;
    logic [33:0] walk_data;

    assign walk_above_window = (previous >= walk_window_low);
    assign walk_below_limit  = (previous < walk_limit[32:0]);
    assign walk_raise        = walk_all || (walk_above_window ? (walk_limit[33] || walk_below_limit) : (walk_limit[33] && walk_below_limit));
    assign walk_data         = {entry[33], walk_raise ? bound_floor_low : previous};

    // Memory port
    logic                 memory_ce;
    logic                 memory_we;
    logic [FLOW_BITS-1:0] memory_addr;
    logic [33:0]          memory_wdata;

    assign memory_ce = read_valid || update_valid || init_op || axi_op || walk_read_op || walk_write_op;
    assign memory_we = update_valid || init_op || axi_op || walk_write_op;

    always_comb begin
        if (read_valid) begin
            memory_addr = read_flow;
        end else if (update_valid) begin
            memory_addr = update_flow;
        end else if (init_op) begin
            memory_addr = init_index;
        end else if (axi_op) begin
            memory_addr = axi_write_flow;
        end else begin
            memory_addr = walk_index;
        end
    end

    always_comb begin
        if (update_valid) begin
            memory_wdata = update_data;
        end else if (init_op) begin
            memory_wdata = {1'b0, start_floor_low};
        end else if (axi_op) begin
            memory_wdata = {axi_write_state, bound_floor_low};
        end else begin
            memory_wdata = walk_data;
        end
    end

    // Flow-state macros
    logic [7:0]  macro_addr;
    logic [33:0] macro_rdata [MACROS];
    logic [33:0] read_data;

    generate
        if (FLOW_BITS < 8) begin : g_narrow
            assign macro_addr = {{(8 - FLOW_BITS){1'b0}}, memory_addr};
        end else begin : g_wide
            assign macro_addr = memory_addr[7:0];
        end

        if (MACROS == 1) begin : g_one
            sram_256x34 u_memory (
                .clk   (clk),
                .ce    (memory_ce),
                .we    (memory_we),
                .addr  (macro_addr),
                .wdata (memory_wdata),
                .rdata (macro_rdata[0])
            );

            assign read_data = macro_rdata[0];
        end else begin : g_banked
            logic [FLOW_BITS-9:0] bank;
            logic [FLOW_BITS-9:0] read_bank;

            assign bank = memory_addr[FLOW_BITS-1:8];

            for (genvar m = 0; m < MACROS; m++) begin : g_macro
                sram_256x34 u_memory (
                    .clk   (clk),
                    .ce    (memory_ce && (bank == m)),
                    .we    (memory_we),
                    .addr  (macro_addr),
                    .wdata (memory_wdata),
                    .rdata (macro_rdata[m])
                );
            end

            always_ff @(posedge clk) begin
                read_bank <= bank;
            end

            assign read_data = macro_rdata[read_bank];
        end
    endgenerate

    // Read register, loaded only after a read so that a cycle without an
    // access never reaches the update. An AXI write in the free cycle of a
    // packet of the same flow replaces that packet's read data.
    always_ff @(posedge clk) begin
        if (rst) begin
            last_op_read <= 1'b0;
        end else begin
            last_op_read <= memory_ce && !memory_we;
        end
    end

    always_ff @(posedge clk) begin
        if (last_op_read) begin
            entry <= merge ? {axi_write_state, bound_floor_low} : read_data;
        end
    end

    // Update results
    always_ff @(posedge clk) begin
        result_drop         <= drop;
        result_late         <= late;
        result_above_window <= above_window;
        result_previous     <= previous;
    end

    // Walk window in two register stages. B and G change only at walk
    // boundaries, at least three cycles before the next walk write. The span
    // B - G is split at bit 33, and its high part is nonzero unless the high
    // difference equals the borrow out of the low part.
    logic [33:0] span_low;
    logic [14:0] span_high;
    logic [32:0] span_window_low;

    always_ff @(posedge clk) begin
        span_low        <= {1'b0, bound[32:0]} - {1'b0, floor_bound[32:0]};
        span_high       <= bound[47:33] - floor_bound[47:33];
        span_window_low <= 33'(floor_bound - 48'h0000_8000_0000);
    end

    // A rebuild after an idle just under 2^48 ns has B a little behind T in the
    // field, so B - G wraps to a small value. T lies less than 2^31 past G, so
    // (B - T) + (T - G) passes 2^48 exactly when B - G is below T - G, and the
    // rebuild then raises every entry.
    logic [30:0] lag_low;
    logic        span_below_2_31;
    logic        rebuild_wrap;

    always_ff @(posedge clk) begin
        lag_low <= latest_arrival[30:0] - floor_bound[30:0];
    end

    assign span_below_2_31 = (span_high == {14'd0, span_low[33]}) && (span_low[32:31] == 2'd0);
    assign rebuild_wrap    = (mode == MODE_REBUILD) && span_below_2_31 && (span_low[30:0] < lag_low);

    always_ff @(posedge clk) begin
        walk_window_low <= span_window_low;
        walk_limit      <= {1'b0, span_window_low} + {1'b0, span_low[32:0]};
        walk_all        <= (span_high != {14'd0, span_low[33]}) || rebuild_wrap;
    end

    // Hold request input register
    logic hold_request;

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_request <= 1'b0;
        end else begin
            hold_request <= hold_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (hold_valid) begin
            start_arrival <= hold_arrival;
        end
    end

    // Port mode, initialisation and walk sequencing
    logic init_last;
    logic walk_last;

    assign init_last = (init_index == LAST_FLOW);
    assign walk_last = (walk_index == LAST_FLOW);

    always_ff @(posedge clk) begin
        if (rst) begin
            mode               <= MODE_CLOSED;
            port_open          <= 1'b0;
            init_index         <= '0;
            walk_index         <= '0;
            walk_write_pending <= 1'b0;
            walk_skip          <= 1'b0;
            walk_fresh         <= 1'b0;
        end else if (hold_request) begin
            port_open          <= 1'b0;
            init_index         <= '0;
            walk_index         <= '0;
            walk_write_pending <= 1'b0;
            walk_fresh         <= 1'b0;
            if ((mode == MODE_CLOSED) || (mode == MODE_INIT)) begin
                mode <= MODE_INIT;
            end else begin
                mode <= MODE_DRAIN;
            end
        end else begin
            // Initialisation
            if (init_op) begin
                init_index <= init_index + 1'b1;
                if (init_last) begin
                    mode       <= MODE_OPEN;
                    port_open  <= 1'b1;
                    walk_fresh <= 1'b1;
                end
            end

            // Rebuild start
            if ((mode == MODE_DRAIN) && !pipeline_busy) begin
                mode <= MODE_REBUILD;
            end

            // AXI write takes the walk's write cycle, so the entry is read again
            if (axi_op && walking) begin
                walk_write_pending <= 1'b0;
            end

            // Walk read
            if (walk_read_op) begin
                walk_write_pending <= 1'b1;
                walk_skip          <= last_read_valid && (last_read_flow == walk_index);
                walk_fresh         <= 1'b0;
            end

            // Walk write or skip
            if (walk_write_slot) begin
                walk_write_pending <= 1'b0;
                walk_index         <= walk_index + 1'b1;
                if (walk_last) begin
                    walk_fresh <= 1'b1;
                    if (mode == MODE_REBUILD) begin
                        mode      <= MODE_OPEN;
                        port_open <= 1'b1;
                    end
                end
            end
        end
    end

    // Arrival and walk bounds: T, G and B. The port has its own copy of G,
    // so that the output flop drives the pin alone.
    always_ff @(posedge clk) begin
        if (init_op && init_last) begin
            latest_arrival <= start_arrival;
            floor_bound    <= start_arrival;
            port_floor     <= start_arrival;
            bound          <= start_arrival;
        end else if ((mode == MODE_DRAIN) && !pipeline_busy && !hold_request) begin
            bound <= start_arrival;
        end else begin
            if (arrival_valid) begin
                latest_arrival <= arrival;
            end
            if (walk_read_op && walk_fresh && (mode == MODE_OPEN)) begin
                bound <= latest_arrival;
            end
            if (walk_write_slot && walk_last) begin
                floor_bound <= bound;
                port_floor  <= bound;
                if (mode == MODE_REBUILD) begin
                    latest_arrival <= bound;
                end
            end
        end
    end

    assign walk_bound = bound;

endmodule
