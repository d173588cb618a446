// =============================================================================
// impairment_engine_tb.sv : self-checking top-level testbench
// =============================================================================
module impairment_engine_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import impairment_engine_tb_pkg::*;

    // =========================================================================
    // Design under test
    // =========================================================================
    logic           clk = 1'b0;
    logic           axi_clk = 1'b0;
    logic           rst_n = 1'b1;
    logic           axi_rst_n = 1'b1;

    logic [7:0]     desc_valid = '0;
    logic [7:0]     desc_ready;
    logic [8*8-1:0] desc_flow = '0;
    logic [8*14-1:0] desc_length = '0;
    logic [8*48-1:0] desc_arrival = '0;
    logic [8*20-1:0] desc_handle = '0;
    logic [8*7-1:0] desc_loss_profile = '0;
    logic [8*3-1:0] desc_delay_profile = '0;
    logic [7:0]     desc_reorder = '0;

    logic [7:0]     verdict_valid;
    logic [7:0]     verdict_ready = '0;
    logic [8*20-1:0] verdict_handle;
    logic [7:0]     verdict_drop;
    logic [8*48-1:0] verdict_release;

    logic [17:0]    axi_awaddr = '0;
    logic           axi_awvalid = 1'b0;
    logic           axi_awready;
    logic [31:0]    axi_wdata = '0;
    logic [3:0]     axi_wstrb = '0;
    logic           axi_wvalid = 1'b0;
    logic           axi_wready;
    logic [1:0]     axi_bresp;
    logic           axi_bvalid;
    logic           axi_bready = 1'b0;
    logic [17:0]    axi_araddr = '0;
    logic           axi_arvalid = 1'b0;
    logic           axi_arready;
    logic [31:0]    axi_rdata;
    logic [1:0]     axi_rresp;
    logic           axi_rvalid;
    logic           axi_rready = 1'b0;

    logic [1087:0]  bus_in = '0;
    logic [1087:0]  bus_out;

    logic           scan_en = 1'b0;
    logic [23:0]    scan_in = '0;
    logic [23:0]    scan_out;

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
        .bus_in             (bus_in),
        .bus_out            (bus_out),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    impairment_engine_tb_checks #(
        .FLOWS (FLOWS)
    ) u_checks (
        .clk         (clk),
        .axi_clk     (axi_clk),
        .rst_n       (rst_n),
        .axi_rst_n   (axi_rst_n),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .axi_awaddr  (axi_awaddr),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_bresp   (axi_bresp),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready)
    );

    // =========================================================================
    // Run settings
    // =========================================================================
    string  test_name = "workload";
    real    period_ns = 1.0;
    int     run_seed = 1;
    longint debug_from = 0;
    longint debug_count = 200;
    longint watchdog_edges = 400000;

    // =========================================================================
    // Clocks
    // =========================================================================
    // axi_clk rises on every second rising edge of clk, as the chip's clock
    // generator delivers it.
    longint edge_count = 0;
    realtime last_axi_rise = 0.0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            edge_count = edge_count + 1;
            if (!axi_clk)
                last_axi_rise = $realtime;
            clk = 1'b1;
            axi_clk = !axi_clk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // =========================================================================
    // Errors and the end of a run
    // =========================================================================
    int    error_count = 0;
    string first_error = "";
    bit    run_finished = 1'b0;

    function automatic void finish_run();
        if (run_finished)
            return;
        run_finished = 1'b1;
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
        $finish;
    endfunction

    function automatic void fail(string message);
        string line;
        line = $sformatf("edge %0d: %s", edge_count, message);
        if (error_count == 0)
            first_error = line;
        error_count++;
        $display("ERROR %s", line);
    endfunction

    function automatic void note(string message);
        $display("NOTE edge %0d: %s", edge_count, message);
    endfunction

    // =========================================================================
    // Reference model state
    // =========================================================================
    rng_t        rng [PORTS];
    logic [63:0] loss_copy [PORTS][128];
    bit          loss_loaded [PORTS][128];
    logic [127:0] delay_copy [PORTS][2][256];
    bit          delay_loaded [PORTS][2][256];
    entry_t      flow_entry [PORTS][FLOWS];
    bit          port_initialised [PORTS];

    // Flow-state writes whose landing point is still open
    typedef struct {
        bit     applied;
        entry_t e;
        longint landed;
    } hypothesis_t;

    hypothesis_t hypotheses [PORTS][FLOWS][$];
    bit          write_pending [PORTS][FLOWS];
    entry_t      write_value [PORTS][FLOWS];
    int          write_log_index [PORTS][FLOWS];
    bit          reorder_uncertain [PORTS][FLOWS];

    // Counter history, cumulative after each event
    typedef struct {
        longint packets;
        longint bytes;
        longint drops;
        longint reorders;
        longint at_edge;
    } cum_t;

    cum_t hist [PORTS][FLOWS][$];

    typedef struct {
        longint start_edge;
        longint resp_edge;
        bit     unknown;
        bit     failed;
    } clear_t;

    clear_t clears [PORTS][FLOWS][$];

    typedef struct {
        int          port;
        int          flow;
        logic [31:0] words [5];
        longint      ar_edge;
        longint      r_edge;
        bit          final_read;
    } counter_read_t;

    counter_read_t pending_reads [$];
    int            counter_checks = 0;

    // Table, seed and flow-state write log, in issue order
    typedef enum int {LOG_LOSS, LOG_DELAY0, LOG_DELAY1, LOG_SEED, LOG_FLOW_STATE} log_kind_t;

    typedef struct {
        log_kind_t    kind;
        int           port;
        int           row;
        logic [127:0] data;
        longint       start_edge;
        longint       resp_edge;
        bit           failed;
        bit           unknown;
    } log_t;

    log_t write_log [$];
    int   log_pointer [PORTS];

    // Coverage kept by the bench for its own scenarios
    bit   sweep_seen [8][256][2];
    bit   corner_seen [2][2][2][2];

    // =========================================================================
    // Descriptor sources
    // =========================================================================
    desc_t  source_queue [PORTS][$];
    desc_t  presented [PORTS];
    bit     presented_valid [PORTS];
    bit     presented_taken [PORTS];
    longint presented_edge [PORTS];
    longint longest_wait [PORTS];
    int     handle_next [PORTS];
    longint arrival_now [PORTS];

    typedef struct {
        int flow_low;
        int flow_high;
        int loss_low;
        int loss_high;
        int delay_low;
        int delay_high;
        int reorder_percent;
        int step_low;
        int step_high;
    } traffic_t;

    traffic_t traffic [PORTS];
    int       traffic_left [PORTS];

    // with a negative loss_low, profiles are drawn through this map
    int       loss_row_of [20];

    int       ready_percent [PORTS];
    bit       ready_stall [PORTS];

    // Accepted descriptors waiting for their verdicts
    desc_t  accepted [PORTS][$];
    longint accept_count [PORTS];
    longint verdict_count [PORTS];
    longint head_seen_edge [PORTS];
    bit     held_verdict [PORTS];
    logic [19:0] held_handle [PORTS];
    logic   held_drop [PORTS];
    logic [47:0] held_release [PORTS];
    longint ready_low_edge [PORTS];
    int     max_latency = 0;
    bit     record_verdicts = 1'b0;
    logic [48:0] verdict_record [PORTS][$];
    bit     latency_window = 1'b0;

    // Throughput window
    bit     rate_window = 1'b0;
    longint rate_count [PORTS];
    longint rate_start_edge = 0;
    longint rate_end_edge = 0;

    // Slot phase after each core reset
    bit     phase_known = 1'b0;
    int     phase_even = 0;
    bit     valid_seen [PORTS][4];

    // Core reset bookkeeping
    bit     core_in_reset = 1'b0;
    longint core_reset_edge = 0;
    longint core_release_edge = -1000;
    int     core_reset_number = 0;
    longint last_core_reset_edge = 0;

    // AXI reset bookkeeping
    bit     axi_in_reset = 1'b0;
    longint axi_reset_edge = 0;
    longint axi_release_edge = -1000;
    int     axi_reset_number = 0;
    bit     axi_abort = 1'b0;

    // Bus pass-through history
    logic [1087:0] bus_history [8];
    longint bus_driven = 0;

    // =========================================================================
    // Model functions
    // =========================================================================
    function automatic logic [31:0] point_of(int port, int distribution, int j);
        logic [127:0] row;
        int           k;
        k = j >> 3;
        if ((j & 1) == 0) begin
            row = delay_copy[port][0][distribution * 32 + k];
            if (!delay_loaded[port][0][distribution * 32 + k])
                fail($sformatf("bench: port %0d reads unloaded delay table 0 row %0d", port, distribution * 32 + k));
        end else begin
            row = delay_copy[port][1][distribution * 32 + k];
            if (!delay_loaded[port][1][distribution * 32 + k])
                fail($sformatf("bench: port %0d reads unloaded delay table 1 row %0d", port, distribution * 32 + k));
        end
        return row[32 * ((j >> 1) & 3) +: 32];
    endfunction

    function automatic longint delay_of(int port, int distribution, logic [15:0] u);
        int          i;
        logic [31:0] a;
        logic [31:0] b;
        i = int'(u[15:8]);
        a = point_of(port, distribution, i);
        b = (i == 255) ? a : point_of(port, distribution, i + 1);
        return interpolate(a, b, u[7:0]);
    endfunction

    function automatic void reset_flow_model(int port);
        for (int f = 0; f < FLOWS; f++) begin
            flow_entry[port][f].state = 1'b0;
            flow_entry[port][f].release_at = NO_HISTORY;
            write_pending[port][f] = 1'b0;
            hypotheses[port][f].delete();
            reorder_uncertain[port][f] = 1'b0;
        end
    endfunction

    function automatic int events_before(int port, int flow, longint edge_limit, bit inclusive);
        int n;
        n = 0;
        for (int i = 0; i < hist[port][flow].size(); i++) begin
            if (hist[port][flow][i].at_edge < edge_limit || (inclusive && hist[port][flow][i].at_edge == edge_limit))
                n++;
        end
        return n;
    endfunction

    function automatic cum_t cum_at(int port, int flow, int n);
        cum_t c;
        if (n == 0) begin
            c.packets = 0;
            c.bytes = 0;
            c.drops = 0;
            c.reorders = 0;
            c.at_edge = 0;
            return c;
        end
        return hist[port][flow][n - 1];
    endfunction

    function automatic bit check_counter_read(counter_read_t r, bit report);
        int     n_events;
        int     n_low;
        int     n_high;
        int     k_low;
        int     k_high;
        int     clear_index;
        cum_t   a;
        cum_t   b;
        longint packets;
        longint bytes;
        longint drops;
        longint reorders;
        n_events = hist[r.port][r.flow].size();
        if (r.final_read) begin
            n_low = n_events;
            n_high = n_events;
        end else begin
            n_low = events_before(r.port, r.flow, r.ar_edge - 64, 1'b0);
            n_high = events_before(r.port, r.flow, r.r_edge, 1'b1);
        end
        clear_index = -1;
        for (int i = 0; i < clears[r.port][r.flow].size(); i++)
            if (clears[r.port][r.flow][i].start_edge < r.ar_edge && !clears[r.port][r.flow][i].failed)
                clear_index = i;
        k_low = 0;
        k_high = 0;
        if (clear_index >= 0) begin
            if (clears[r.port][r.flow][clear_index].unknown)
                return 1'b1;
            k_low = events_before(r.port, r.flow, clears[r.port][r.flow][clear_index].start_edge - 64, 1'b0);
            k_high = events_before(r.port, r.flow, clears[r.port][r.flow][clear_index].resp_edge, 1'b1);
        end
        counter_checks++;
        for (int k = k_low; k <= k_high; k++) begin
            int n;
            n = k + int'(r.words[0]);
            if (n < n_low || n > n_high)
                continue;
            a = cum_at(r.port, r.flow, k);
            b = cum_at(r.port, r.flow, n);
            packets = (b.packets - a.packets) & 64'hFFFF_FFFF;
            bytes = (b.bytes - a.bytes) & 64'hFF_FFFF_FFFF;
            drops = (b.drops - a.drops) & 64'hFFF_FFFF;
            reorders = (b.reorders - a.reorders) & 64'hFFF_FFFF;
            if (r.words[0] == packets[31:0] && r.words[1] == bytes[31:0] && r.words[2] == {24'b0, bytes[39:32]}
                && r.words[3] == {4'b0, drops[27:0]}
                && (reorder_uncertain[r.port][r.flow] || r.words[4] == {4'b0, reorders[27:0]}))
                return 1'b1;
        end
        if (report) begin
            b = cum_at(r.port, r.flow, n_high);
            a = cum_at(r.port, r.flow, k_low);
            fail($sformatf("counters port %0d flow %0d read %0d/%0d/%0d/%0d/%0d, expected packets %0d bytes %0d drops %0d reordered %0d (events %0d..%0d, clear base %0d..%0d)",
                           r.port, r.flow, r.words[0], r.words[1], r.words[2], r.words[3], r.words[4],
                           b.packets - a.packets, b.bytes - a.bytes, b.drops - a.drops, b.reorders - a.reorders,
                           n_low, n_high, k_low, k_high));
        end
        return 1'b0;
    endfunction

    function automatic void check_pending_reads(longint safe_before);
        foreach (pending_reads[i]) begin
            if (pending_reads[i].r_edge < safe_before)
                void'(check_counter_read(pending_reads[i], 1'b1));
        end
        pending_reads.delete();
    endfunction

    // Counter word of a flow with no event or clear in flight
    function automatic logic [31:0] settled_word(int port, int flow, int w);
        int     base;
        cum_t   a;
        cum_t   b;
        longint bytes;
        base = 0;
        foreach (clears[port][flow][i]) begin
            if (clears[port][flow][i].unknown)
                fail($sformatf("bench: settled counters asked of port %0d flow %0d after an aborted clear", port, flow));
            if (!clears[port][flow][i].failed)
                base = events_before(port, flow, clears[port][flow][i].start_edge, 1'b0);
        end
        a = cum_at(port, flow, base);
        b = cum_at(port, flow, hist[port][flow].size());
        bytes = b.bytes - a.bytes;
        case (w)
            0:       return 32'(b.packets - a.packets);
            1:       return bytes[31:0];
            2:       return {24'b0, bytes[39:32]};
            3:       return {4'b0, 28'(b.drops - a.drops)};
            default: return {4'b0, 28'(b.reorders - a.reorders)};
        endcase
    endfunction

    // Apply every logged write that a descriptor accepted at this edge must see
    function automatic void apply_log(int port, desc_t d);
        while (log_pointer[port] < write_log.size()) begin
            log_t entry;
            entry = write_log[log_pointer[port]];
            if (entry.failed) begin
                log_pointer[port]++;
                continue;
            end
            if (entry.kind == LOG_FLOW_STATE) begin
                if (entry.port != port || entry.start_edge < last_core_reset_edge) begin
                    log_pointer[port]++;
                    continue;
                end
                if (d.at_edge + 16 >= entry.start_edge) begin
                    register_flow_write(port, entry.row, entry.data[0], log_pointer[port]);
                    log_pointer[port]++;
                    continue;
                end
                break;
            end
            if (entry.resp_edge < d.at_edge) begin
                if (entry.kind == LOG_SEED) begin
                    if (entry.port == port && entry.resp_edge > last_core_reset_edge) begin
                        rng[port].s0 = entry.data[63:0];
                        rng[port].s1 = entry.data[127:64];
                    end
                end else if (entry.kind == LOG_LOSS) begin
                    loss_copy[port][entry.row] = entry.data[63:0];
                    loss_loaded[port][entry.row] = !entry.unknown;
                end else begin
                    delay_copy[port][entry.kind == LOG_DELAY1][entry.row] = entry.data;
                    delay_loaded[port][entry.kind == LOG_DELAY1][entry.row] = !entry.unknown;
                end
                log_pointer[port]++;
                continue;
            end
            break;
        end

        // writes in flight around this descriptor must not change what it reads
        for (int i = log_pointer[port]; i < write_log.size(); i++) begin
            log_t entry;
            entry = write_log[i];
            if (entry.start_edge > d.at_edge)
                break;
            if (entry.failed)
                continue;
            case (entry.kind)
                LOG_SEED:
                    if (entry.port == port)
                        fail($sformatf("bench: port %0d descriptor accepted while its seed write was in flight", port));
                LOG_LOSS:
                    if (entry.row == d.loss_profile
                        && (entry.unknown || !loss_loaded[port][entry.row] || loss_copy[port][entry.row] != entry.data[63:0]))
                        fail($sformatf("bench: port %0d descriptor uses loss row %0d while it changes", port, entry.row));
                LOG_DELAY0, LOG_DELAY1:
                    if ((entry.row >> 5) == d.delay_profile
                        && (entry.unknown || !delay_loaded[port][entry.kind == LOG_DELAY1][entry.row]
                            || delay_copy[port][entry.kind == LOG_DELAY1][entry.row] != entry.data))
                        fail($sformatf("bench: port %0d descriptor uses delay row %0d while it changes", port, entry.row));
                default: ;
            endcase
        end
    endfunction

    function automatic void register_flow_write(int port, int flow, bit state, int index);
        hypothesis_t h;
        if (write_pending[port][flow]) begin
            for (int i = 0; i < hypotheses[port][flow].size(); i++) begin
                if (!hypotheses[port][flow][i].applied)
                    hypotheses[port][flow][i].e = write_value[port][flow];
                hypotheses[port][flow][i].applied = 1'b0;
            end
        end else begin
            hypotheses[port][flow].delete();
            h.applied = 1'b0;
            h.e = flow_entry[port][flow];
            h.landed = 0;
            hypotheses[port][flow].push_back(h);
        end
        write_pending[port][flow] = 1'b1;
        write_value[port][flow].state = state;
        write_value[port][flow].release_at = NO_HISTORY;
        write_log_index[port][flow] = index;
    endfunction

    // One verdict against the model
    function automatic void check_verdict(int port, logic [19:0] handle, logic drop, logic [47:0] release_time);
        desc_t       d;
        logic [63:0] r;
        logic [15:0] u_trans;
        logic [15:0] u_loss;
        logic [15:0] u_delay;
        logic [63:0] profile;
        longint      delay;
        outcome_t    o;
        bit          reordered;
        cum_t        c;
        int          f;

        if (accepted[port].size() == 0) begin
            fail($sformatf("port %0d verdict (handle %05h) with no accepted descriptor", port, handle));
            return;
        end
        d = accepted[port].pop_front();
        f = d.flow;
        apply_log(port, d);

        r = rng_output(rng[port]);
        rng[port] = rng_next(rng[port]);
        u_trans = r[15:0];
        u_loss = r[31:16];
        u_delay = r[47:32];

        if (!loss_loaded[port][d.loss_profile])
            fail($sformatf("bench: port %0d uses unloaded loss row %0d", port, d.loss_profile));
        profile = loss_copy[port][d.loss_profile];
        delay = delay_of(port, d.delay_profile, u_delay);

        if (u_delay[7:0] == 8'h00)
            sweep_seen[d.delay_profile][u_delay[15:8]][0] = 1'b1;
        if (u_delay[7:0] == 8'hFF)
            sweep_seen[d.delay_profile][u_delay[15:8]][1] = 1'b1;

        if (handle !== d.handle[19:0])
            fail($sformatf("port %0d verdict handle %05h, expected %05h (verdicts out of order or lost)",
                           port, handle, d.handle[19:0]));

        if (!write_pending[port][f]) begin
            entry_t e;
            e = flow_entry[port][f];
            record_corner(e, profile, u_trans, u_loss);
            o = packet_outcome(e, profile, u_trans, u_loss, delay, d.arrival, d.reorder);
            if (drop !== o.drop || release_time !== o.release_at[47:0])
                fail($sformatf("port %0d flow %0d handle %05h arrival %0d: verdict drop %0d release %0d, expected drop %0d release %0d (u %04h/%04h/%04h, delay %0d, state %0d, previous %0d)",
                               port, f, d.handle, d.arrival & MASK48, drop, release_time, o.drop,
                               o.release_at & MASK48, u_trans, u_loss, u_delay, delay, e.state,
                               (e.release_at == NO_HISTORY) ? -1 : (e.release_at & MASK48)));
            flow_entry[port][f] = o.next;
            reordered = o.reordered;
        end else begin
            hypothesis_t next [$];
            hypothesis_t h;
            bit          reorder_seen [2];
            bit          forced;
            forced = write_log[write_log_index[port][f]].resp_edge < d.at_edge;
            reorder_seen[0] = 1'b0;
            reorder_seen[1] = 1'b0;
            for (int i = 0; i < hypotheses[port][f].size(); i++) begin
                for (int take = 0; take < 2; take++) begin
                    hypothesis_t cand;
                    cand = hypotheses[port][f][i];
                    if (take == 1) begin
                        if (cand.applied)
                            continue;
                        cand.applied = 1'b1;
                        cand.e = write_value[port][f];
                        cand.landed = d.at_edge;
                    end else if (!cand.applied && forced)
                        continue;
                    o = packet_outcome(cand.e, profile, u_trans, u_loss, delay, d.arrival, d.reorder);
                    if (drop === o.drop && release_time === o.release_at[47:0]) begin
                        bit dup;
                        dup = 1'b0;
                        h.applied = cand.applied;
                        h.e = o.next;
                        h.landed = cand.landed;
                        foreach (next[j])
                            if (next[j].applied == h.applied && next[j].e.state == h.e.state
                                && next[j].e.release_at == h.e.release_at)
                                dup = 1'b1;
                        if (!dup)
                            next.push_back(h);
                        reorder_seen[o.reordered] = 1'b1;
                    end
                end
            end
            if (next.size() == 0) begin
                fail($sformatf("port %0d flow %0d handle %05h: verdict drop %0d release %0d fits neither order of the flow-state write (u %04h/%04h/%04h, delay %0d)",
                               port, f, d.handle, drop, release_time, u_trans, u_loss, u_delay, delay));
                h.applied = 1'b1;
                h.e = write_value[port][f];
                h.landed = d.at_edge;
                o = packet_outcome(h.e, profile, u_trans, u_loss, delay, d.arrival, d.reorder);
                h.e = o.next;
                next.push_back(h);
                reorder_seen[o.reordered] = 1'b1;
            end
            hypotheses[port][f] = next;
            if (reorder_seen[0] && reorder_seen[1])
                reorder_uncertain[port][f] = 1'b1;
            reordered = reorder_seen[1];
            if (next.size() == 1 && next[0].applied) begin
                note($sformatf("flow-state write to port %0d flow %0d, started at edge %0d, first seen by the packet accepted at edge %0d",
                               port, f, write_log[write_log_index[port][f]].start_edge, next[0].landed));
                flow_entry[port][f] = next[0].e;
                write_pending[port][f] = 1'b0;
                hypotheses[port][f].delete();
            end
        end

        c = cum_at(port, f, hist[port][f].size());
        c.packets = c.packets + 1;
        c.bytes = c.bytes + d.length;
        c.drops = c.drops + drop;
        c.reorders = c.reorders + reordered;
        c.at_edge = d.at_edge;
        hist[port][f].push_back(c);
    endfunction

    // Loss corners: before-state, probability code, uniform code, compare kind
    function automatic void record_corner(entry_t e, logic [63:0] profile,
                                          logic [15:0] u_trans, logic [15:0] u_loss);
        logic [15:0] p_trans;
        logic [15:0] p_loss;
        bit          state;
        p_trans = e.state ? profile[31:16] : profile[15:0];
        if ((p_trans == 16'h0000 || p_trans == 16'hFFFF) && (u_trans == 16'h0000 || u_trans == 16'hFFFF))
            corner_seen[0][e.state][p_trans[0]][u_trans[0]] = 1'b1;
        state = e.state ? !loss_event(u_trans, profile[31:16]) : loss_event(u_trans, profile[15:0]);
        p_loss = state ? profile[63:48] : profile[47:32];
        if ((p_loss == 16'h0000 || p_loss == 16'hFFFF) && (u_loss == 16'h0000 || u_loss == 16'hFFFF))
            corner_seen[1][state][p_loss[0]][u_loss[0]] = 1'b1;
    endfunction

    function automatic void model_core_reset(longint at_edge);
        check_pending_reads(at_edge - 40);
        for (int p = 0; p < PORTS; p++) begin
            accepted[p].delete();
            rng[p] = default_seed(p);
            port_initialised[p] = 1'b0;
            reset_flow_model(p);
            held_verdict[p] = 1'b0;
            head_seen_edge[p] = -1;
            for (int f = 0; f < FLOWS; f++) begin
                hist[p][f].delete();
                clears[p][f].delete();
            end
            // tables survive the reset: bring every copy up to date
            while (log_pointer[p] < write_log.size() && write_log[log_pointer[p]].resp_edge < at_edge) begin
                log_t entry;
                entry = write_log[log_pointer[p]];
                if (!entry.failed) begin
                    if (entry.kind == LOG_LOSS) begin
                        loss_copy[p][entry.row] = entry.data[63:0];
                        loss_loaded[p][entry.row] = !entry.unknown;
                    end else if (entry.kind == LOG_DELAY0 || entry.kind == LOG_DELAY1) begin
                        delay_copy[p][entry.kind == LOG_DELAY1][entry.row] = entry.data;
                        delay_loaded[p][entry.kind == LOG_DELAY1][entry.row] = !entry.unknown;
                    end
                end
                log_pointer[p]++;
            end
        end
        phase_known = 1'b0;
        last_core_reset_edge = at_edge;
    endfunction

    // =========================================================================
    // Core-side driver and monitor, once per clk cycle
    // =========================================================================
    function automatic void core_drive();
        for (int p = 0; p < PORTS; p++) begin
            if (presented_taken[p]) begin
                presented_valid[p] = 1'b0;
                presented_taken[p] = 1'b0;
            end
            if (!presented_valid[p] && source_queue[p].size() > 0) begin
                presented[p] = source_queue[p].pop_front();
                presented_valid[p] = 1'b1;
                presented_edge[p] = edge_count + 1;
            end
            desc_valid[p] = presented_valid[p];
            if (presented_valid[p]) begin
                desc_flow[p * 8 +: 8] = presented[p].flow[7:0];
                desc_length[p * 14 +: 14] = presented[p].length[13:0];
                desc_arrival[p * 48 +: 48] = presented[p].arrival[47:0];
                desc_handle[p * 20 +: 20] = presented[p].handle[19:0];
                desc_loss_profile[p * 7 +: 7] = presented[p].loss_profile[6:0];
                desc_delay_profile[p * 3 +: 3] = presented[p].delay_profile[2:0];
                desc_reorder[p] = presented[p].reorder;
            end else begin
                desc_flow[p * 8 +: 8] = 8'($urandom);
                desc_length[p * 14 +: 14] = 14'($urandom);
                desc_arrival[p * 48 +: 48] = {16'($urandom), 32'($urandom)};
                // every second idle cycle shows the latest arrival, which
                // passes the gap check, so only desc_valid keeps ready low
                if (edge_count % 2 == 1)
                    desc_arrival[p * 48 +: 48] = arrival_now[p][47:0];
                desc_handle[p * 20 +: 20] = 20'($urandom);
                desc_loss_profile[p * 7 +: 7] = 7'($urandom);
                desc_delay_profile[p * 3 +: 3] = 3'($urandom);
                desc_reorder[p] = 1'($urandom);
            end
            if (ready_stall[p])
                verdict_ready[p] = 1'b0;
            else if (ready_percent[p] >= 100)
                verdict_ready[p] = 1'b1;
            else
                verdict_ready[p] = ($urandom_range(99) < ready_percent[p]);
        end
        for (int w = 0; w < 34; w++)
            bus_in[w * 32 +: 32] = $urandom;
    endfunction

    function automatic void core_sample();
        longint e;
        e = edge_count + 1;
        if (debug_from > 0 && e >= debug_from && e < debug_from + debug_count)
            $display("DEBUG %0d rst %b valid %b ready %b vvalid %b vready %b aw %b%b w %b%b b %b%b ar %b%b r %b%b",
                     e, rst_n, desc_valid, desc_ready, verdict_valid, verdict_ready, axi_awvalid, axi_awready,
                     axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_arvalid, axi_arready, axi_rvalid, axi_rready);

        // bus: the value taken at edge e - 4 is out between edges e - 1 and e
        bus_history[e % 8] = bus_in;
        bus_driven++;
        if (bus_driven > 6 && bus_out !== bus_history[(e - 4) % 8])
            fail($sformatf("bus_out differs from bus_in of four cycles before (bit 0 %b/%b, bit 1087 %b/%b)",
                           bus_out[0], bus_history[(e - 4) % 8][0], bus_out[1087], bus_history[(e - 4) % 8][1087]));

        // core reset edges
        if (!rst_n && !core_in_reset) begin
            core_in_reset = 1'b1;
            core_reset_edge = e;
            core_reset_number++;
            model_core_reset(e);
        end else if (rst_n && core_in_reset) begin
            core_in_reset = 1'b0;
            core_release_edge = e;
        end

        for (int p = 0; p < PORTS; p++) begin
            bit quiet;
            quiet = (core_in_reset && e >= core_reset_edge + 8) || (!core_in_reset && e < core_release_edge + 200);
            if (core_reset_number == 0 || (core_reset_number == 1 && e < core_reset_edge + 8)) begin
                valid_seen[p][e % 4] = desc_valid[p];
                continue;
            end

            // ready only in the port's accept cycle, for a descriptor valid two edges before
            if (desc_ready[p] !== 1'b0 && e > 4) begin
                if (desc_ready[p] !== 1'b1)
                    fail($sformatf("desc_ready[%0d] unknown", p));
                else if (quiet)
                    fail($sformatf("desc_ready[%0d] high while the core is in reset or clearing", p));
                else if (!core_in_reset) begin
                    if (!valid_seen[p][(e - 2) % 4])
                        fail($sformatf("desc_ready[%0d] high without a descriptor valid two edges before", p));
                    if (!phase_known) begin
                        phase_known = 1'b1;
                        phase_even = int'((e - (p % 2)) % 3);
                    end else if (int'((e - (p % 2)) % 3) != phase_even)
                        fail($sformatf("desc_ready[%0d] high outside the port's slot phase", p));
                end
            end
            valid_seen[p][e % 4] = desc_valid[p];

            // handshake
            if (desc_valid[p] && desc_ready[p] === 1'b1) begin
                desc_t d;
                d = presented[p];
                d.at_edge = e;
                presented_taken[p] = 1'b1;
                if (e - presented_edge[p] > longest_wait[p])
                    longest_wait[p] = e - presented_edge[p];
                if (!core_in_reset && e >= core_release_edge + 200) begin
                    accepted[p].push_back(d);
                    accept_count[p]++;
                    port_initialised[p] = 1'b1;
                    if (rate_window)
                        rate_count[p]++;
                end
            end

            // verdicts
            if (core_in_reset && e < core_reset_edge + 8) begin
                held_verdict[p] = 1'b0;
                continue;
            end
            if (verdict_valid[p] === 1'b1) begin
                if (held_verdict[p] && (verdict_handle[p * 20 +: 20] !== held_handle[p]
                                        || verdict_drop[p] !== held_drop[p]
                                        || verdict_release[p * 48 +: 48] !== held_release[p]))
                    fail($sformatf("port %0d verdict changed while waiting for verdict_ready", p));
                if (head_seen_edge[p] < 0)
                    head_seen_edge[p] = e;
                if (verdict_ready[p]) begin
                    if (accepted[p].size() > 0 && latency_window && ready_low_edge[p] < accepted[p][0].at_edge) begin
                        int latency;
                        latency = int'(head_seen_edge[p] - accepted[p][0].at_edge);
                        if (latency > max_latency)
                            max_latency = latency;
                    end
                    if (accepted[p].size() > 0 && ready_low_edge[p] < accepted[p][0].at_edge
                        && head_seen_edge[p] - accepted[p][0].at_edge > 12)
                        fail($sformatf("port %0d latency %0d cycles from accept to verdict, over 12",
                                       p, head_seen_edge[p] - accepted[p][0].at_edge));
                    check_verdict(p, verdict_handle[p * 20 +: 20], verdict_drop[p], verdict_release[p * 48 +: 48]);
                    if (record_verdicts)
                        verdict_record[p].push_back({verdict_drop[p], verdict_release[p * 48 +: 48]});
                    verdict_count[p]++;
                    held_verdict[p] = 1'b0;
                    head_seen_edge[p] = -1;
                end else begin
                    held_verdict[p] = 1'b1;
                    held_handle[p] = verdict_handle[p * 20 +: 20];
                    held_drop[p] = verdict_drop[p];
                    held_release[p] = verdict_release[p * 48 +: 48];
                end
            end else begin
                if (verdict_valid[p] !== 1'b0 && e > 4 && (quiet || !core_in_reset))
                    fail($sformatf("verdict_valid[%0d] unknown", p));
                if (held_verdict[p])
                    fail($sformatf("port %0d verdict withdrawn before verdict_ready", p));
                held_verdict[p] = 1'b0;
            end
            if (verdict_ready[p] !== 1'b1)
                ready_low_edge[p] = e;
        end

        if (e > watchdog_edges) begin
            fail($sformatf("watchdog: run still going after %0d cycles", watchdog_edges));
            finish_run();
        end
        if (error_count >= 10)
            finish_run();
    endfunction

    initial begin
        for (int p = 0; p < PORTS; p++) begin
            presented_valid[p] = 1'b0;
            presented_taken[p] = 1'b0;
            ready_percent[p] = 100;
            ready_stall[p] = 1'b0;
            accept_count[p] = 0;
            verdict_count[p] = 0;
            head_seen_edge[p] = -1;
            held_verdict[p] = 1'b0;
            ready_low_edge[p] = 0;
            rate_count[p] = 0;
            longest_wait[p] = 0;
            traffic_left[p] = 0;
            log_pointer[p] = 0;
            for (int i = 0; i < 4; i++)
                valid_seen[p][i] = 1'b0;
        end
        forever begin
            @(negedge clk);
            core_drive();
            #(period_ns / 4.0);
            core_sample();
        end
    end

    // =========================================================================
    // Traffic feeders, one per port
    // =========================================================================
    function automatic desc_t make_desc(int port, int flow, longint arrival, int loss_profile,
                                        int delay_profile, bit reorder);
        desc_t d;
        d.flow = flow;
        d.length = 60 + $urandom_range(9540);
        d.arrival = arrival;
        d.handle = handle_next[port];
        handle_next[port] = (handle_next[port] + 1) & 'hFFFFF;
        d.loss_profile = loss_profile;
        d.delay_profile = delay_profile;
        d.reorder = reorder;
        d.at_edge = 0;
        return d;
    endfunction

    function automatic void send(int port, desc_t d);
        source_queue[port].push_back(d);
    endfunction

    function automatic desc_t next_random_desc(int port);
        traffic_t t;
        int       flow;
        int       distribution;
        t = traffic[port];
        arrival_now[port] = arrival_now[port] + $urandom_range(t.step_high, t.step_low);
        flow = $urandom_range(t.flow_high, t.flow_low);
        distribution = $urandom_range(t.delay_high, t.delay_low);
        return make_desc(port, flow, arrival_now[port],
                         (t.loss_low < 0) ? loss_row_of[$urandom_range(t.loss_high)] : $urandom_range(t.loss_high, t.loss_low),
                         distribution, $urandom_range(99) < t.reorder_percent);
    endfunction

    initial begin
        forever begin
            @(posedge clk);
            for (int p = 0; p < PORTS; p++)
                if (traffic_left[p] != 0 && source_queue[p].size() < 2) begin
                    send(p, next_random_desc(p));
                    if (traffic_left[p] > 0)
                        traffic_left[p]--;
                end
        end
    end

    task automatic wait_cycles(int n);
        repeat (n) @(posedge clk);
    endtask

    int senders_running = 0;

    task automatic wait_senders();
        while (senders_running > 0)
            @(posedge clk);
    endtask

    function automatic bit port_idle(int p);
        return source_queue[p].size() == 0 && !presented_valid[p] && accepted[p].size() == 0 && traffic_left[p] == 0;
    endfunction

    task automatic wait_port_idle(int p, int limit);
        int n;
        n = 0;
        while (!port_idle(p)) begin
            @(posedge clk);
            n++;
            if (n > limit) begin
                fail($sformatf("port %0d did not finish its descriptors within %0d cycles (queued %0d, accepted without verdict %0d)",
                               p, limit, source_queue[p].size(), accepted[p].size()));
                finish_run();
            end
        end
    endtask

    task automatic wait_all_idle(int limit);
        for (int p = 0; p < PORTS; p++)
            wait_port_idle(p, limit);
    endtask

    task automatic set_traffic(int port, int flow_low, int flow_high, int loss_low, int loss_high,
                               int delay_low, int delay_high, int reorder_percent, int step_low, int step_high);
        traffic[port].flow_low = flow_low;
        traffic[port].flow_high = flow_high;
        traffic[port].loss_low = loss_low;
        traffic[port].loss_high = loss_high;
        traffic[port].delay_low = delay_low;
        traffic[port].delay_high = delay_high;
        traffic[port].reorder_percent = reorder_percent;
        traffic[port].step_low = step_low;
        traffic[port].step_high = step_high;
    endtask

    // =========================================================================
    // AXI4-Lite master
    // =========================================================================
    // Inputs change half a core cycle after an axi_clk rise and outputs are
    // read a quarter core cycle before the next rise, so neither meets an edge.

    // Requests to the AXI write and read service processes. Each holds the
    // only copy of its channel's master, so that the simulator does not
    // repeat it at every call, and the two can overlap as the slave allows.
    bit          op_valid = 1'b0;
    bit          op_done = 1'b0;
    logic [17:0] op_address;
    logic [31:0] op_data;
    logic [3:0]  op_strobe;
    logic [1:0]  op_resp;
    bit          rd_valid = 1'b0;
    bit          rd_done = 1'b0;
    logic [17:0] rd_address;
    logic [1:0]  rd_resp;
    logic [31:0] rd_rdata;
    bit          rd_aborted;
    longint      rd_hs_edge;
    longint      rd_resp_edge;

    // master settings and state
    int          bready_percent = 100;
    int          rready_percent = 100;
    int          aw_w_order = 0;
    bit          axi_write_busy = 1'b0;
    bit          axi_read_busy = 1'b0;
    int          axi_timeout = 20000;
    logic [31:0] staging [4];
    bit          staging_known [4];
    int          last_write_cycles = 0;
    int          last_read_cycles = 0;

    function automatic bit at_drive_point();
        realtime d;
        d = $realtime - (last_axi_rise + period_ns / 2.0);
        return (d > -0.001 && d < 0.001);
    endfunction

    task automatic axi_align();
        if (!at_drive_point()) begin
            @(posedge axi_clk);
            #(period_ns / 2.0);
        end
    endtask

    task automatic axi_to_sample();
        #(period_ns * 1.25);
    endtask

    task automatic axi_next_drive();
        @(posedge axi_clk);
        #(period_ns / 2.0);
    endtask

    function automatic bit core_reset_touches(longint start_edge, int start_number);
        return core_reset_number != start_number || core_in_reset || core_release_edge + 400 > start_edge;
    endfunction

    task automatic axi_bus_write(input logic [17:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [1:0] resp, output bit aborted, output longint hs_edge,
                                 output longint resp_edge, output bit hs_in_core_reset);
        bit aw_done;
        bit w_done;
        int aw_wait;
        int w_wait;
        int cycles;
        aw_done = 1'b0;
        w_done = 1'b0;
        aborted = 1'b0;
        resp = 2'bxx;
        hs_edge = 0;
        resp_edge = 0;
        hs_in_core_reset = 1'b0;
        case (aw_w_order)
            1: begin aw_wait = 0; w_wait = $urandom_range(3, 1); end
            2: begin aw_wait = $urandom_range(3, 1); w_wait = 0; end
            3: begin aw_wait = $urandom_range(2); w_wait = $urandom_range(2); end
            default: begin aw_wait = 0; w_wait = 0; end
        endcase
        axi_write_busy = 1'b1;
        axi_align();
        cycles = 0;
        while (!(aw_done && w_done)) begin
            if (axi_abort) begin
                aborted = 1'b1;
                break;
            end
            axi_awaddr = address;
            axi_awvalid = !aw_done && cycles >= aw_wait;
            axi_wdata = data;
            axi_wstrb = strobe;
            axi_wvalid = !w_done && cycles >= w_wait;
            axi_to_sample();
            if (axi_abort) begin
                aborted = 1'b1;
                break;
            end
            if (axi_bvalid === 1'b1)
                fail("axi_bvalid before the write address and data were both taken");
            if (axi_awvalid && axi_awready === 1'b1)
                aw_done = 1'b1;
            if (axi_wvalid && axi_wready === 1'b1)
                w_done = 1'b1;
            if ((axi_awvalid && axi_awready === 1'b1) || (axi_wvalid && axi_wready === 1'b1)) begin
                hs_edge = edge_count + 1;
                if (core_in_reset && edge_count > core_reset_edge + 8)
                    hs_in_core_reset = 1'b1;
            end
            axi_next_drive();
            cycles++;
            if (cycles > axi_timeout) begin
                fail($sformatf("AXI write to %05h not taken within %0d cycles", address, axi_timeout));
                finish_run();
            end
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        if (!aborted) begin
            cycles = 0;
            forever begin
                if (axi_abort) begin
                    aborted = 1'b1;
                    break;
                end
                axi_bready = (bready_percent >= 100) || ($urandom_range(99) < bready_percent);
                axi_to_sample();
                if (axi_abort) begin
                    aborted = 1'b1;
                    break;
                end
                if (axi_bvalid === 1'b1 && axi_bready) begin
                    resp = axi_bresp;
                    resp_edge = edge_count + 1;
                    axi_next_drive();
                    break;
                end
                axi_next_drive();
                cycles++;
                if (cycles > axi_timeout) begin
                    fail($sformatf("AXI write to %05h got no response within %0d cycles", address, axi_timeout));
                    finish_run();
                end
            end
            last_write_cycles = cycles;
        end
        axi_bready = 1'b0;
        axi_write_busy = 1'b0;
    endtask

    task automatic axi_bus_read(input logic [17:0] address, output logic [31:0] data, output logic [1:0] resp,
                                output bit aborted, output longint hs_edge, output longint resp_edge,
                                output bit hs_in_core_reset);
        int cycles;
        aborted = 1'b0;
        resp = 2'bxx;
        data = 'x;
        hs_edge = 0;
        resp_edge = 0;
        hs_in_core_reset = 1'b0;
        axi_read_busy = 1'b1;
        axi_align();
        cycles = 0;
        forever begin
            if (axi_abort) begin
                aborted = 1'b1;
                break;
            end
            axi_araddr = address;
            axi_arvalid = 1'b1;
            axi_to_sample();
            if (axi_abort) begin
                aborted = 1'b1;
                break;
            end
            if (axi_rvalid === 1'b1)
                fail("axi_rvalid before the read address was taken");
            if (axi_arready === 1'b1) begin
                hs_edge = edge_count + 1;
                if (core_in_reset && edge_count > core_reset_edge + 8)
                    hs_in_core_reset = 1'b1;
                axi_next_drive();
                break;
            end
            axi_next_drive();
            cycles++;
            if (cycles > axi_timeout) begin
                fail($sformatf("AXI read of %05h not taken within %0d cycles", address, axi_timeout));
                finish_run();
            end
        end
        axi_arvalid = 1'b0;
        if (!aborted) begin
            cycles = 0;
            forever begin
                if (axi_abort) begin
                    aborted = 1'b1;
                    break;
                end
                axi_rready = (rready_percent >= 100) || ($urandom_range(99) < rready_percent);
                axi_to_sample();
                if (axi_abort) begin
                    aborted = 1'b1;
                    break;
                end
                if (axi_rvalid === 1'b1 && axi_rready) begin
                    resp = axi_rresp;
                    data = axi_rdata;
                    resp_edge = edge_count + 1;
                    axi_next_drive();
                    break;
                end
                axi_next_drive();
                cycles++;
                if (cycles > axi_timeout) begin
                    fail($sformatf("AXI read of %05h got no response within %0d cycles", address, axi_timeout));
                    finish_run();
                end
            end
            last_read_cycles = cycles;
        end
        axi_rready = 1'b0;
        axi_read_busy = 1'b0;
    endtask

    function automatic string resp_name(logic [1:0] r);
        case (r)
            RESP_OKAY:   return "OKAY";
            2'b01:       return "EXOKAY";
            RESP_SLVERR: return "SLVERR";
            RESP_DECERR: return "DECERR";
            default:     return "unknown";
        endcase
    endfunction

    function automatic bit resp_in(logic [1:0] r, int mask);
        if ($isunknown(r))
            return 1'b0;
        return mask[r] == 1'b1;
    endfunction

    // Register write with its model bookkeeping
    task automatic axi_write_body();
        logic [17:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
        logic [1:0]  resp;
        bit          aborted;
        decoded_t d;
        int       mask;
        bit       commit;
        int       log_index;
        int       clear_index;
        longint   start_edge;
        int       start_reset;
        longint   hs_edge;
        longint   resp_edge;
        bit       hs_in_reset;
        bit       reset_touched;
        log_t     entry;

        address = op_address;
        data = op_data;
        strobe = op_strobe;
        d = decode_address(address);
        mask = write_response_mask(d, strobe, (d.region == REG_FLOW_STATE) ? port_initialised[d.port] : 1'b1);
        commit = (d.region == REG_LOSS && d.word == 1)
              || ((d.region == REG_DELAY0 || d.region == REG_DELAY1 || d.region == REG_SEED) && d.word == 3);
        log_index = -1;
        clear_index = -1;
        start_edge = edge_count + 1;
        start_reset = core_reset_number;

        if (mask == OK_MASK && commit) begin
            entry.port = d.port;
            entry.row = d.row;
            entry.start_edge = start_edge;
            entry.resp_edge = NEVER;
            entry.failed = 1'b0;
            entry.unknown = 1'b0;
            case (d.region)
                REG_LOSS: begin
                    entry.kind = LOG_LOSS;
                    entry.data = {64'b0, data, staging[0]};
                    entry.unknown = !staging_known[0];
                end
                REG_DELAY0, REG_DELAY1: begin
                    entry.kind = (d.region == REG_DELAY0) ? LOG_DELAY0 : LOG_DELAY1;
                    entry.data = {data, staging[2], staging[1], staging[0]};
                    entry.unknown = !(staging_known[0] && staging_known[1] && staging_known[2]);
                end
                default: begin
                    entry.kind = LOG_SEED;
                    entry.data = {data, staging[2], staging[1], staging[0]};
                    entry.unknown = !(staging_known[0] && staging_known[1] && staging_known[2]);
                    if (entry.unknown)
                        fail("bench: seed commit with unknown staged words");
                end
            endcase
            write_log.push_back(entry);
            log_index = write_log.size() - 1;
        end
        if (mask == OK_MASK && d.region == REG_FLOW_STATE) begin
            entry.kind = LOG_FLOW_STATE;
            entry.port = d.port;
            entry.row = d.flow;
            entry.data = {96'b0, data};
            entry.start_edge = start_edge;
            entry.resp_edge = NEVER;
            entry.failed = 1'b0;
            entry.unknown = 1'b0;
            write_log.push_back(entry);
            log_index = write_log.size() - 1;
        end
        if (mask == OK_MASK && d.region == REG_COUNTER) begin
            clear_t c;
            c.start_edge = start_edge;
            c.resp_edge = NEVER;
            c.unknown = 1'b0;
            c.failed = 1'b0;
            clears[d.port][d.flow].push_back(c);
            clear_index = clears[d.port][d.flow].size() - 1;
        end

        axi_bus_write(address, data, strobe, resp, aborted, hs_edge, resp_edge, hs_in_reset);
        reset_touched = core_reset_touches(start_edge, start_reset);
        op_resp = resp;

        if (aborted) begin
            if (log_index >= 0) begin
                write_log[log_index].unknown = 1'b1;
                write_log[log_index].resp_edge = edge_count + 1;
            end
            if (clear_index >= 0 && core_reset_number == start_reset)
                clears[d.port][d.flow][clear_index].unknown = 1'b1;
            if (d.region inside {REG_LOSS, REG_DELAY0, REG_DELAY1, REG_SEED} && !commit)
                staging_known[d.word] = 1'b0;
            return;
        end

        if (reset_touched && hs_in_reset)
            note($sformatf("AXI write to %05h taken during a core reset answered %s", address, resp_name(resp)));
        else if (reset_touched)
            note($sformatf("AXI write to %05h around a core reset answered %s", address, resp_name(resp)));
        if (hs_in_reset && resp !== RESP_SLVERR)
            fail($sformatf("AXI write to %05h taken while the core was in reset answered %s, not SLVERR",
                           address, resp_name(resp)));
        else if (!resp_in(resp, reset_touched ? (mask | SLVERR_MASK) : mask))
            fail($sformatf("AXI write to %05h data %08h strobe %h answered %s", address, data, strobe, resp_name(resp)));

        if (resp === RESP_OKAY) begin
            if (log_index >= 0)
                write_log[log_index].resp_edge = resp_edge;
            if (clear_index >= 0)
                clears[d.port][d.flow][clear_index].resp_edge = resp_edge;
            if (d.region inside {REG_LOSS, REG_DELAY0, REG_DELAY1, REG_SEED} && !commit) begin
                staging[d.word] = data;
                staging_known[d.word] = 1'b1;
            end
        end else begin
            if (log_index >= 0) begin
                if (reset_touched && mask == OK_MASK) begin
                    write_log[log_index].unknown = 1'b1;
                    write_log[log_index].resp_edge = resp_edge;
                end else
                    write_log[log_index].failed = 1'b1;
            end
            if (clear_index >= 0) begin
                if (reset_touched && core_reset_number == start_reset)
                    clears[d.port][d.flow][clear_index].unknown = 1'b1;
                else
                    clears[d.port][d.flow][clear_index].failed = 1'b1;
            end
            if (d.region inside {REG_LOSS, REG_DELAY0, REG_DELAY1, REG_SEED} && !commit && reset_touched)
                staging_known[d.word] = 1'b0;
        end
    endtask

    task automatic axi_read_body();
        logic [17:0] address;
        logic [31:0] data;
        logic [1:0]  resp;
        bit          aborted;
        longint      hs_edge;
        longint      resp_edge;
        decoded_t d;
        int       mask;
        longint   start_edge;
        int       start_reset;
        bit       hs_in_reset;
        address = rd_address;
        d = decode_address(address);
        mask = read_response_mask(d);
        start_edge = edge_count + 1;
        start_reset = core_reset_number;
        axi_bus_read(address, data, resp, aborted, hs_edge, resp_edge, hs_in_reset);
        rd_resp = resp;
        rd_rdata = data;
        rd_aborted = aborted;
        rd_hs_edge = hs_edge;
        rd_resp_edge = resp_edge;
        if (aborted)
            return;
        if (hs_in_reset)
            note($sformatf("AXI read of %05h taken during a core reset answered %s", address, resp_name(resp)));
        else if (core_reset_touches(start_edge, start_reset))
            note($sformatf("AXI read of %05h around a core reset answered %s", address, resp_name(resp)));
        if (hs_in_reset && resp !== RESP_SLVERR)
            fail($sformatf("AXI read of %05h taken while the core was in reset answered %s, not SLVERR",
                           address, resp_name(resp)));
        else if (!resp_in(resp, core_reset_touches(start_edge, start_reset) ? (mask | SLVERR_MASK) : mask))
            fail($sformatf("AXI read of %05h answered %s", address, resp_name(resp)));
        if (resp === RESP_OKAY) begin
            if (d.region == REG_ID && data !== ID_VALUE)
                fail($sformatf("ID register reads %08h", data));
            if (d.region == REG_FLOWS && data !== FLOWS)
                fail($sformatf("FLOWS_PER_PORT register reads %0d", data));
        end
    endtask

    initial begin
        forever begin
            @(posedge axi_clk);
            #(period_ns / 2.0);
            if (op_valid) begin
                axi_write_body();
                op_valid = 1'b0;
                op_done = 1'b1;
            end
        end
    end

    initial begin
        forever begin
            @(posedge axi_clk);
            #(period_ns / 2.0);
            if (rd_valid) begin
                axi_read_body();
                rd_valid = 1'b0;
                rd_done = 1'b1;
            end
        end
    end

    task automatic axi_write_op(logic [17:0] address, logic [31:0] data, logic [3:0] strobe);
        op_address = address;
        op_data = data;
        op_strobe = strobe;
        op_done = 1'b0;
        op_valid = 1'b1;
        while (!op_done)
            @(posedge clk);
    endtask

    task automatic axi_read_op(logic [17:0] address);
        rd_address = address;
        rd_done = 1'b0;
        rd_valid = 1'b1;
        while (!rd_done)
            @(posedge clk);
    endtask

    task automatic write_reg(logic [17:0] address, logic [31:0] data);
        axi_write_op(address, data, 4'hF);
    endtask

    task automatic read_reg(input logic [17:0] address, output logic [31:0] data);
        axi_read_op(address);
        data = rd_rdata;
    endtask

    // All five counter words of one flow, checked later against the history
    task automatic read_counters(int port, int flow, bit final_read);
        counter_read_t r;
        r.port = port;
        r.flow = flow;
        r.final_read = final_read;
        for (int w = 0; w < 5; w++) begin
            axi_read_op(counter_address(port, flow, w));
            if (rd_aborted || rd_resp !== RESP_OKAY)
                return;
            r.words[w] = rd_rdata;
            if (w == 0) begin
                r.ar_edge = rd_hs_edge;
                r.r_edge = rd_resp_edge;
            end
        end
        pending_reads.push_back(r);
    endtask

    task automatic clear_counters(int port, int flow);
        write_reg(counter_address(port, flow, 0), 32'h0);
    endtask

    // One counter word, checked at once
    task automatic expect_counter(int port, int flow, int w, logic [31:0] expected);
        axi_read_op(counter_address(port, flow, w));
        if (rd_resp !== RESP_OKAY || rd_rdata !== expected)
            fail($sformatf("counter word %0d of port %0d flow %0d read %0d (%s), expected %0d",
                           w, port, flow, rd_rdata, resp_name(rd_resp), expected));
    endtask

    // =========================================================================
    // AXI monitor: protocol, reset and stability checks
    // =========================================================================
    bit          b_held = 1'b0;
    logic [1:0]  b_held_resp;
    bit          r_held = 1'b0;
    logic [1:0]  r_held_resp;
    logic [31:0] r_held_data;

    initial begin
        forever begin
            @(posedge axi_clk);
            #(period_ns * 1.75);
            if (!axi_rst_n && !axi_in_reset) begin
                axi_in_reset = 1'b1;
                axi_reset_edge = edge_count + 1;
                axi_reset_number++;
                for (int w = 0; w < 4; w++)
                    staging_known[w] = 1'b0;
            end else if (axi_rst_n && axi_in_reset) begin
                axi_in_reset = 1'b0;
                axi_release_edge = edge_count + 1;
            end
            if (axi_reset_number == 0)
                continue;
            if (axi_in_reset && edge_count + 1 >= axi_reset_edge + 8) begin
                if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0
                    || axi_rvalid !== 1'b0 || axi_bresp !== 2'b00 || axi_rresp !== 2'b00 || axi_rdata !== 32'h0)
                    fail("AXI outputs not all low while axi_rst_n is asserted");
                b_held = 1'b0;
                r_held = 1'b0;
                continue;
            end
            if (axi_in_reset || edge_count + 1 < axi_release_edge + 8) begin
                b_held = 1'b0;
                r_held = 1'b0;
                continue;
            end
            if (axi_bvalid === 1'b1 && !axi_write_busy)
                fail("axi_bvalid with no write outstanding");
            if (axi_rvalid === 1'b1 && !axi_read_busy)
                fail("axi_rvalid with no read outstanding");
            if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
                fail("AXI handshake output unknown");
            if (b_held && (axi_bvalid !== 1'b1 || axi_bresp !== b_held_resp))
                fail("write response changed or withdrawn before axi_bready");
            if (r_held && (axi_rvalid !== 1'b1 || axi_rresp !== r_held_resp || axi_rdata !== r_held_data))
                fail("read data changed or withdrawn before axi_rready");
            b_held = (axi_bvalid === 1'b1) && !axi_bready;
            b_held_resp = axi_bresp;
            r_held = (axi_rvalid === 1'b1) && !axi_rready;
            r_held_resp = axi_rresp;
            r_held_data = axi_rdata;
        end
    end

    // =========================================================================
    // Tables, distributions and seeds
    // =========================================================================
    logic [31:0] dist_points [8][256];
    logic [63:0] loss_rows [128];

    task automatic load_loss_row(int row, logic [63:0] value);
        loss_rows[row] = value;
        write_reg(loss_address(row, 0), value[31:0]);
        write_reg(loss_address(row, 1), value[63:32]);
    endtask

    task automatic load_delay_row(int table_index, int row);
        int distribution;
        int k;
        distribution = row >> 5;
        k = row & 31;
        for (int w = 0; w < 4; w++)
            write_reg(delay_address(table_index, row, w), dist_points[distribution][8 * k + 2 * w + table_index]);
    endtask

    task automatic load_distribution(int distribution);
        for (int k = 0; k < 32; k++) begin
            load_delay_row(0, distribution * 32 + k);
            load_delay_row(1, distribution * 32 + k);
        end
    endtask

    task automatic write_seed(int port, rng_t s);
        write_reg(seed_address(port, 0), s.s0[31:0]);
        write_reg(seed_address(port, 1), s.s0[63:32]);
        write_reg(seed_address(port, 2), s.s1[31:0]);
        write_reg(seed_address(port, 3), s.s1[63:32]);
    endtask

    // Distribution shapes
    localparam int SHAPE_LINEAR = 0;
    localparam int SHAPE_RANDOM = 1;
    localparam int SHAPE_SMALL = 2;
    localparam int SHAPE_WIDE = 3;
    localparam int SHAPE_STEP = 4;
    localparam int SHAPE_ZERO = 5;
    localparam int SHAPE_ALTERNATE = 6;
    localparam int SHAPE_LARGE = 7;
    localparam int SHAPE_MAXIMUM = 8;

    function automatic void make_distribution(int distribution, int shape);
        longint v;
        v = 0;
        for (int j = 0; j < 256; j++) begin
            case (shape)
                SHAPE_LINEAR:    dist_points[distribution][j] = 32'(1000 * j);
                SHAPE_RANDOM:    dist_points[distribution][j] = $urandom;
                SHAPE_SMALL: begin
                    v = v + $urandom_range(400);
                    dist_points[distribution][j] = 32'(v);
                end
                SHAPE_WIDE: begin
                    v = (j == 255) ? 64'hFFFF_FFFF : v + $urandom_range(33000000);
                    dist_points[distribution][j] = 32'(v);
                end
                SHAPE_STEP:      dist_points[distribution][j] = (j < 128) ? 32'd0 : 32'd1000000;
                SHAPE_ZERO:      dist_points[distribution][j] = 32'd0;
                SHAPE_ALTERNATE: dist_points[distribution][j] = (j % 2 == 0) ? 32'h0 : 32'hFFFF_FFFF;
                SHAPE_MAXIMUM:   dist_points[distribution][j] = 32'hFFFF_FFFF;
                default:         dist_points[distribution][j] = 32'(64'd3000000000 + 64'd4600000 * j);
            endcase
        end
    endfunction

    function automatic logic [63:0] loss_value(int p_gb, int p_bg, int p_lg, int p_lb);
        return {16'(p_lb), 16'(p_lg), 16'(p_bg), 16'(p_gb)};
    endfunction

    // =========================================================================
    // Resets
    // =========================================================================
    // Resets are asserted at an AXI drive point and released a quarter core
    // cycle after an axi_clk rise, so a request posted at the release is
    // driven in the first cycle after it.
    task automatic both_resets(int axi_cycles);
        axi_align();
        axi_abort = 1'b1;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        axi_master_idle();
        repeat (axi_cycles) @(posedge axi_clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        axi_abort = 1'b0;
    endtask

    task automatic core_reset(int core_cycles);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic axi_reset(int axi_cycles);
        axi_align();
        axi_abort = 1'b1;
        axi_rst_n = 1'b0;
        axi_master_idle();
        repeat (axi_cycles) @(posedge axi_clk);
        #(period_ns / 4.0);
        axi_rst_n = 1'b1;
        axi_abort = 1'b0;
    endtask

    function automatic void axi_master_idle();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
    endfunction

    // =========================================================================
    // Common pieces of the tests
    // =========================================================================
    task automatic start_run(longint watchdog);
        watchdog_edges = watchdog;
        for (int p = 0; p < PORTS; p++) begin
            rng[p] = default_seed(p);
            handle_next[p] = (p * 'h1F3D7) & 'hFFFFF;
            arrival_now[p] = 64'd1000 + 64'($urandom_range(100000));
            port_initialised[p] = 1'b0;
            reset_flow_model(p);
            for (int r = 0; r < 128; r++)
                loss_loaded[p][r] = 1'b0;
            for (int t = 0; t < 2; t++)
                for (int r = 0; r < 256; r++)
                    delay_loaded[p][t][r] = 1'b0;
        end
        for (int w = 0; w < 4; w++)
            staging_known[w] = 1'b0;
        for (int d = 0; d < 8; d++)
            for (int i = 0; i < 256; i++) begin
                sweep_seen[d][i][0] = 1'b0;
                sweep_seen[d][i][1] = 1'b0;
            end
        for (int i = 0; i < 16; i++)
            corner_seen[i[3]][i[2]][i[1]][i[0]] = 1'b0;
        // minimum lengths of both resets, together, from the power-up state
        both_resets(8);
    endtask

    bit counter_service_go = 1'b0;
    int counter_service_flows = 0;
    bit counter_service_idle = 1'b0;

    task automatic final_counters(int flows_per_port, bit include_idle);
        counter_service_flows = flows_per_port;
        counter_service_idle = include_idle;
        counter_service_go = 1'b1;
        while (counter_service_go)
            @(posedge clk);
    endtask

    initial begin
        forever begin
            @(posedge clk);
            if (counter_service_go) begin
                final_counters_body(counter_service_flows, counter_service_idle);
                counter_service_go = 1'b0;
            end
        end
    end

    task automatic final_counters_body(int flows_per_port, bit include_idle);
        wait_all_idle(20000);
        wait_cycles(80);
        for (int p = 0; p < PORTS; p++) begin
            int n;
            n = 0;
            for (int f = 0; f < FLOWS && n < flows_per_port; f++)
                if (hist[p][f].size() > 0 || clears[p][f].size() > 0) begin
                    read_counters(p, f, 1'b1);
                    n++;
                end
            if (include_idle)
                for (int f = FLOWS - 1; f >= 0; f--)
                    if (hist[p][f].size() == 0 && clears[p][f].size() == 0) begin
                        read_counters(p, f, 1'b1);
                        break;
                    end
        end
        check_pending_reads(edge_count + 1);
    endtask

    task automatic check_status(logic [31:0] expected, logic [31:0] care);
        logic [31:0] data;
        read_reg(18'h00004, data);
        if ((data & care) !== (expected & care))
            fail($sformatf("STATUS reads %03h, expected %03h under mask %03h", data, expected, care));
    endtask

    // =========================================================================
    // Test: workload
    // =========================================================================
    bit workload_axi_on = 1'b0;

    task automatic workload_axi();
        int n;
        n = 0;
        while (workload_axi_on) begin
            int kind;
            kind = $urandom_range(9);
            // the workload's loss rows share their low word, so a rewrite is
            // one commit whenever the staged word still holds it
            if (kind < 8) begin
                int row;
                row = $urandom_range(7);
                if (!staging_known[0] || staging[0] != loss_rows[row][31:0])
                    write_reg(loss_address(row, 0), loss_rows[row][31:0]);
                write_reg(loss_address(row, 1), loss_rows[row][63:32]);
            end
            else if (kind < 9)
                load_delay_row($urandom_range(1), $urandom_range(127));
            else
                load_loss_row($urandom_range(127, 64), {$urandom, $urandom});
            n++;
        end
        note($sformatf("%0d table rows written during the workload", n));
    endtask

    // counter reads on the read channel, overlapping the table writes
    task automatic workload_reader();
        while (workload_axi_on) begin
            int p;
            int f;
            p = $urandom_range(7);
            f = traffic[p].flow_low + $urandom_range(traffic[p].flow_high - traffic[p].flow_low);
            read_counters(p, f, 1'b0);
            wait_cycles($urandom_range(60));
        end
    endtask

    task automatic test_workload();
        start_run(120000);
        begin
            int p_gb;
            int p_bg;
            p_gb = $urandom_range(3000, 200);
            p_bg = $urandom_range(30000, 2000);
            for (int r = 0; r < 8; r++)
                load_loss_row(r, loss_value(p_gb, p_bg, $urandom_range(2000), $urandom_range(40000)));
        end
        make_distribution(0, SHAPE_SMALL);
        make_distribution(1, SHAPE_RANDOM);
        make_distribution(2, SHAPE_LINEAR);
        make_distribution(3, SHAPE_STEP);
        for (int d = 0; d < 4; d++)
            load_distribution(d);

        for (int p = 0; p < PORTS; p++) begin
            set_traffic(p, 32 * p % 256, 32 * p % 256 + 23, 0, 7, 0, 3, 30, 1, 6);
            traffic_left[p] = -1;
        end
        // wait until every port has opened
        for (int p = 0; p < PORTS; p++)
            while (accept_count[p] < 4)
                @(posedge clk);

        workload_axi_on = 1'b1;
        fork
            workload_axi();
            workload_reader();
        join_none
        latency_window = 1'b1;
        @(negedge clk);
        rate_start_edge = edge_count;
        rate_window = 1'b1;
        wait_cycles(4500);
        @(negedge clk);
        rate_window = 1'b0;
        rate_end_edge = edge_count;
        for (int p = 0; p < PORTS; p++)
            traffic_left[p] = 0;
        workload_axi_on = 1'b0;
        while (axi_write_busy || axi_read_busy)
            @(posedge clk);
        wait_all_idle(2000);
        latency_window = 1'b0;
        final_counters(24, 1'b1);

        begin
            real lowest;
            real rate;
            lowest = 1.0e9;
            for (int p = 0; p < PORTS; p++) begin
                rate = real'(rate_count[p]) * 1000.0 / (real'(rate_end_edge - rate_start_edge) * period_ns);
                if (rate < lowest)
                    lowest = rate;
            end
            $display("FIGURE min_port_mpps %0.1f", lowest);
            $display("FIGURE max_latency_cycles %0d", max_latency);
        end
        note($sformatf("%0d counter reads checked", counter_checks));
    endtask

    // =========================================================================
    // Test: flow bursts, default seeds, clear and flow-state write in a burst
    // =========================================================================
    task automatic burst(int port, int flow, int count, int loss_profile, int distribution, bit reorder, int step);
        for (int i = 0; i < count; i++) begin
            arrival_now[port] = arrival_now[port] + step;
            while (source_queue[port].size() >= 2)
                @(posedge clk);
            send(port, make_desc(port, flow, arrival_now[port], loss_profile, distribution, reorder));
        end
    endtask

    task automatic test_flow_burst();
        start_run(150000);
        load_loss_row(0, loss_value(0, 0, 0, 0));
        load_loss_row(1, loss_value(16'h2000, 16'h4000, 16'h0800, 16'h8000));
        load_loss_row(2, loss_value(0, 0, 0, 16'hFFFF));
        make_distribution(0, SHAPE_SMALL);
        make_distribution(1, SHAPE_WIDE);
        make_distribution(2, SHAPE_ZERO);
        make_distribution(3, SHAPE_STEP);
        for (int d = 0; d < 4; d++)
            load_distribution(d);

        // equal traffic on all ports with their default seeds: each port is
        // checked against its own seed, and no two ports may agree
        record_verdicts = 1'b1;
        for (int i = 0; i < 48; i++) begin
            int     flow;
            int     distribution;
            bit     reorder;
            longint arrival;
            flow = $urandom_range(15);
            distribution = $urandom_range(1);
            reorder = $urandom_range(1);
            arrival = 64'd5000 + 7 * i;
            for (int p = 0; p < PORTS; p++)
                send(p, make_desc(p, flow, arrival, 1, distribution, reorder));
        end
        for (int p = 0; p < PORTS; p++)
            arrival_now[p] = 64'd5000 + 7 * 48;
        wait_all_idle(5000);
        record_verdicts = 1'b0;
        for (int p = 0; p < PORTS; p++)
            for (int q = p + 1; q < PORTS; q++)
                if (verdict_record[p] == verdict_record[q])
                    fail($sformatf("ports %0d and %0d gave equal verdicts for equal traffic", p, q));
        final_counters(16, 1'b0);

        // one flow back to back at full rate: in-order on even ports, reorder-allowed on odd ports
        for (int p = 0; p < PORTS; p++) begin
            automatic int port = p;
            senders_running++;
            fork
                begin
                    burst(port, 40 + port, 300, 1, 1, port % 2, 3);
                    burst(port, 40 + port, 150, 1, 0, !(port % 2), 2);
                    senders_running--;
                end
            join_none
        end
        wait_senders();
        wait_all_idle(5000);

        // long run on one flow a port, so that the drop and reordered counts
        // pass 1,024: three packets in eight drop, and half of the others
        // draw a zero delay behind a release 1 ms ahead, which reorders them
        load_loss_row(4, loss_value(0, 0, 16'h6000, 16'h6000));
        for (int p = 0; p < PORTS; p++) begin
            automatic int port = p;
            senders_running++;
            fork
                begin
                    burst(port, 20 + port, 4096, 4, 3, 1'b1, 3);
                    senders_running--;
                end
            join_none
        end
        for (int round = 0; round < 3; round++) begin
            wait_cycles(3000);
            for (int p = 0; p < PORTS; p++)
                read_counters(p, 20 + p, 1'b0);
        end
        wait_senders();
        wait_all_idle(5000);
        wait_cycles(40);
        for (int p = 0; p < PORTS; p++) begin
            read_counters(p, 20 + p, 1'b1);
            if (settled_word(p, 20 + p, 3) < 1024 || settled_word(p, 20 + p, 4) < 1024)
                fail($sformatf("bench: long run on port %0d gave only %0d drops and %0d reordered packets",
                               p, settled_word(p, 20 + p, 3), settled_word(p, 20 + p, 4)));
        end
        check_pending_reads(edge_count + 1);

        // two flows a port at full rate for several walks, so that walk
        // visits meet packets of the visited flow in both skip positions; the
        // loss state toggles on every packet, so a lost update flips a drop
        load_loss_row(3, loss_value(16'hFFFF, 16'hFFFF, 16'h0000, 16'hFFFF));
        for (int p = 0; p < PORTS; p++) begin
            set_traffic(p, 60 + 2 * p, 61 + 2 * p, 3, 3, 1, 1, 25, 1, 4);
            traffic_left[p] = 4000;
        end
        wait_all_idle(20000);

        // counter clear and flow-state writes inside a burst of the same flow
        for (int p = 0; p < PORTS; p++) begin
            automatic int port = p;
            senders_running++;
            fork
                begin
                    burst(port, 100 + port, 40, 2, 3, 1'b0, 3);
                    burst(port, 100 + port, 700, 2, 2, 1'b0, 3);
                    senders_running--;
                end
            join_none
        end
        wait_cycles(150);
        for (int p = 0; p < PORTS; p++) begin
            wait_cycles(10);
            write_reg(flow_state_address(p, 100 + p), 32'h1);
        end
        wait_cycles(60);
        for (int p = 0; p < PORTS; p++) begin
            wait_cycles(7);
            write_reg(flow_state_address(p, 100 + p), 32'h0);
        end
        wait_cycles(40);
        for (int p = 0; p < PORTS; p++) begin
            wait_cycles(5);
            clear_counters(p, 100 + p);
        end
        for (int p = 0; p < PORTS; p++)
            read_counters(p, 100 + p, 1'b0);
        wait_senders();
        wait_all_idle(5000);

        // flow-state writes while the walk runs beside one flow in the bad
        // state, then every flow visited once
        flow_state_writes_in_walk();
        toggles_after_flow_state_write();
        final_counters(40, 1'b1);
    endtask

    // A flow-state write is the last command that each lane pair takes, and
    // the written flow then gets packets that toggle its loss state, dropping
    // in the bad state only. A write that went on repeating in the free cycles
    // would set the flow back to good before every packet, so each would drop.
    task automatic toggles_after_flow_state_write();
        for (int half = 0; half < 2; half++) begin
            for (int k = 0; k < 4; k++)
                write_reg(flow_state_address(2 * k + half, 120 + k), 32'h0);
            for (int k = 0; k < 4; k++) begin
                int port;
                port = 2 * k + half;
                for (int i = 0; i < 6; i++) begin
                    arrival_now[port] = arrival_now[port] + 5;
                    send(port, make_desc(port, 120 + k, arrival_now[port], 3, 1, 1'b0));
                end
            end
            wait_all_idle(5000);
        end
    endtask

    // An AXI flow-state write takes the free cycle of a walk read or write.
    // The read register then holds the last packet's entry, here always a
    // busy flow in the bad state, so a walk write made from it shows as a
    // drop on whichever good flow the walk was visiting. The busy flow is
    // written too, while its own packets read it (flows 255, then 0, so
    // that every flow bit of the compare is exercised at both levels).
    task automatic flow_state_writes_in_walk();
        for (int pass = 0; pass < 2; pass++) begin
            int busy_flow;
            busy_flow = pass ? 0 : 255;
            for (int p = 0; p < PORTS; p++) begin
                set_traffic(p, busy_flow, busy_flow, 2, 2, 2, 2, 0, 1, 3);
                traffic_left[p] = -1;
            end
            wait_cycles(60);
            for (int p = 0; p < PORTS; p++) begin
                wait_cycles($urandom_range(12));
                write_reg(flow_state_address(p, busy_flow), 32'h1);
            end
            for (int round = 0; round < 2; round++)
                for (int p = 0; p < PORTS; p++) begin
                    wait_cycles($urandom_range(12));
                    write_reg(flow_state_address(p, 150 + 8 * (2 * pass + round) + p), 32'(round));
                end
            wait_cycles(30);
            for (int p = 0; p < PORTS; p++)
                traffic_left[p] = 0;
            wait_all_idle(5000);
        end

        // in-order probe of every other flow: good flows pass, bad ones drop
        for (int p = 0; p < PORTS; p++)
            for (int f = 1; f < FLOWS - 1; f++) begin
                arrival_now[p] = arrival_now[p] + 1 + $urandom_range(2);
                send(p, make_desc(p, f, arrival_now[p], 2, 2, 1'b0));
            end
        wait_all_idle(5000);
    endtask

    // =========================================================================
    // Test: delay-table sweep
    // =========================================================================
    task automatic stage_seed(logic [63:0] mix, logic [31:0] low_word);
        logic [63:0] s0;
        s0 = s0_for_mix(mix);
        write_reg(seed_address(0, 0), s0[31:0]);
        write_reg(seed_address(0, 1), s0[63:32]);
        write_reg(seed_address(0, 2), low_word);
    endtask

    task automatic forced_descriptor(int port, logic [31:0] top_word, logic [15:0] want_delay,
                                     logic [31:0] want_low, bit check_low, int flow, int loss_profile, int distribution);
        rng_t        s;
        logic [63:0] r;
        wait_port_idle(port, 2000);
        s.s0 = {staging[1], staging[0]};
        s.s1 = {top_word, staging[2]};
        r = rng_output(s);
        if (r[47:32] != want_delay || (check_low && r[31:0] != want_low))
            fail($sformatf("bench: forced seed gives %016h, wanted delay uniform %04h", r, want_delay));
        write_reg(seed_address(port, 3), top_word);
        arrival_now[port] = arrival_now[port] + 3 + $urandom_range(20);
        send(port, make_desc(port, flow, arrival_now[port], loss_profile, distribution, $urandom_range(1)));
    endtask

    task automatic test_delay_sweep();
        int port;
        start_run(300000);
        load_loss_row(0, loss_value(0, 0, 0, 0));
        make_distribution(0, SHAPE_LINEAR);
        make_distribution(1, SHAPE_RANDOM);
        make_distribution(2, SHAPE_SMALL);
        make_distribution(3, SHAPE_WIDE);
        make_distribution(4, SHAPE_STEP);
        make_distribution(5, SHAPE_ALTERNATE);
        make_distribution(6, SHAPE_RANDOM);
        make_distribution(7, SHAPE_LARGE);
        for (int d = 0; d < 8; d++)
            load_distribution(d);

        // every port opens with a few random descriptors first
        for (int p = 0; p < PORTS; p++)
            for (int i = 0; i < 8; i++) begin
                arrival_now[p] = arrival_now[p] + 5;
                send(p, make_desc(p, $urandom_range(255), arrival_now[p], 0, i, $urandom_range(1)));
            end
        wait_all_idle(5000);

        // f = 0: u = 2y with the mix term's bits [47:32] zero and no carry
        stage_seed({16'h3C5A, 16'h0000, 32'h9ABC_DEF0}, 32'h0);
        port = 0;
        for (int i = 0; i < 256; i++)
            for (int d = 0; d < 8; d++) begin
                forced_descriptor(port, 32'(128 * i), 16'(256 * i), 0, 1'b0, $urandom_range(255), 0, d);
                port = (port + 1) % PORTS;
            end
        // f = 255: u = 2y + 1, the carry coming from the low word
        stage_seed({16'h5A3C, 16'h0000, 32'hFFFF_FFC0}, 32'hFFFF_FFFF);
        for (int i = 0; i < 256; i++)
            for (int d = 0; d < 8; d++) begin
                forced_descriptor(port, 32'h0001_0000 | 32'((256 * i + 254) / 2), 16'(256 * i + 255), 0, 1'b0,
                                  $urandom_range(255), 0, d);
                port = (port + 1) % PORTS;
            end
        wait_all_idle(5000);

        // random traffic over the whole table as well
        for (int p = 0; p < PORTS; p++) begin
            set_traffic(p, 0, 255, 0, 0, 0, 7, 50, 0, 4);
            traffic_left[p] = 200;
        end
        wait_all_idle(20000);
        begin
            int missing;
            missing = 0;
            for (int d = 0; d < 8; d++)
                for (int i = 0; i < 256; i++)
                    for (int f = 0; f < 2; f++)
                        if (!sweep_seen[d][i][f])
                            missing++;
            if (missing > 0)
                fail($sformatf("bench: %0d index and fraction cases of the sweep were not reached", missing));
        end
        final_counters(4, 1'b0);
    endtask

    // =========================================================================
    // Test: loss probabilities 0x0000 and 0xFFFF in both states
    // =========================================================================
    task automatic test_loss_extremes();
        start_run(200000);
        // rows spread so that every address bit tells two loaded rows apart
        loss_row_of = '{0, 1, 2, 4, 8, 16, 32, 64, 127, 126, 125, 123, 119, 111, 95, 63, 5, 10, 20, 40};
        for (int k = 0; k < 16; k++)
            load_loss_row(loss_row_of[k], loss_value(k[0] ? 16'hFFFF : 0, k[1] ? 16'hFFFF : 0,
                                                     k[2] ? 16'hFFFF : 0, k[3] ? 16'hFFFF : 0));
        load_loss_row(loss_row_of[16], loss_value(16'hFFFE, 16'h0001, 16'hFFFE, 16'h0001));
        load_loss_row(loss_row_of[17], loss_value(16'h0001, 16'hFFFE, 16'h0001, 16'hFFFE));
        load_loss_row(loss_row_of[18], loss_value(16'h8000, 16'h8000, 16'h8000, 16'h8000));
        load_loss_row(loss_row_of[19], loss_value(16'h0400, 16'h1000, 16'h0100, 16'hC000));
        make_distribution(0, SHAPE_SMALL);
        load_distribution(0);

        // long random run over all profiles
        for (int p = 0; p < PORTS; p++) begin
            set_traffic(p, 0, 63, -1, 19, 0, 0, 30, 1, 5);
            traffic_left[p] = 900;
        end
        wait_all_idle(30000);

        // forced uniforms: 0xFFFF, then 0x0000, for transition and loss alike
        for (int corner = 0; corner < 2; corner++) begin
            logic [63:0] mix;
            mix = corner ? {32'h2468_ACE0, 32'h0000_0000} : {32'h1357_9BDF, 32'hFFFF_FFFF};
            stage_seed(mix, 32'h0);
            for (int k = 0; k < 16; k++)
                for (int p = 0; p < PORTS; p++) begin
                    int flow;
                    bit want_bad;
                    wait_port_idle(p, 2000);
                    want_bad = (p + k) % 2;
                    flow = -1;
                    for (int f = 0; f < 64 && flow < 0; f++)
                        if (!write_pending[p][f] && flow_entry[p][f].state == want_bad)
                            flow = f;
                    if (flow < 0)
                        flow = $urandom_range(63);
                    forced_descriptor(p, 32'h0, mix[47:32], corner ? 32'h0 : 32'hFFFF_FFFF, 1'b1,
                                      flow, loss_row_of[k], 0);
                end
        end

        // uniforms one below 0xFFFE, so every set bit of the probability
        // decides the compare: transition and loss, in both states
        load_loss_row(21, loss_value(16'h0000, 16'h0000, 16'hFFFE, 16'hFFFE));
        stage_seed({32'h369C_2468, 32'hFFFD_FFFD}, 32'h0);
        for (int k = 0; k < 3; k++)
            for (int want_bad = 0; want_bad < 2; want_bad++)
                for (int p = 0; p < PORTS; p++) begin
                    int flow;
                    wait_port_idle(p, 2000);
                    flow = -1;
                    for (int f = 0; f < 64 && flow < 0; f++)
                        if (!write_pending[p][f] && flow_entry[p][f].state == want_bad)
                            flow = f;
                    if (flow < 0)
                        flow = $urandom_range(63);
                    forced_descriptor(p, 32'h0, 16'h2468, 32'hFFFD_FFFD, 1'b1, flow,
                                      (k == 2) ? 21 : loss_row_of[16 + k], 0);
                end
        wait_all_idle(5000);
        for (int kind = 0; kind < 2; kind++)
            for (int s = 0; s < 2; s++)
                for (int pc = 0; pc < 2; pc++)
                    for (int uc = 0; uc < 2; uc++)
                        if (!corner_seen[kind][s][pc][uc])
                            fail($sformatf("bench: loss corner not reached (%s, state %0d, probability %s, uniform %s)",
                                           kind ? "loss" : "transition", s, pc ? "FFFF" : "0000", uc ? "FFFF" : "0000"));
        final_counters(64, 1'b0);
    endtask

    // =========================================================================
    // Test: verdict backpressure
    // =========================================================================
    task automatic test_backpressure();
        start_run(150000);
        for (int r = 0; r < 8; r++)
            load_loss_row(r, loss_value($urandom_range(8000), $urandom_range(40000), $urandom_range(8000),
                                        $urandom_range(50000)));
        make_distribution(0, SHAPE_SMALL);
        make_distribution(1, SHAPE_RANDOM);
        make_distribution(2, SHAPE_WIDE);
        for (int d = 0; d < 3; d++)
            load_distribution(d);
        bready_percent = 40;
        rready_percent = 40;
        aw_w_order = 3;
        for (int p = 0; p < PORTS; p++) begin
            set_traffic(p, 0, 15, 0, 7, 0, 2, 50, 1, 4);
            traffic_left[p] = -1;
            ready_percent[p] = 10 + 12 * p;
        end
        senders_running += 2;
        fork
            begin
                for (int i = 0; i < 40; i++)
                    read_counters($urandom_range(7), $urandom_range(15), 1'b0);
                senders_running--;
            end
            begin
                for (int i = 0; i < 60; i++)
                    load_delay_row($urandom_range(1), $urandom_range(95));
                senders_running--;
            end
        join_none
        wait_cycles(2500);
        // long stalls on three ports while the others stay random
        ready_stall[0] = 1'b1;
        ready_stall[3] = 1'b1;
        ready_stall[5] = 1'b1;
        wait_cycles(600);
        ready_stall[0] = 1'b0;
        ready_stall[3] = 1'b0;
        ready_stall[5] = 1'b0;
        wait_cycles(300);
        for (int p = 0; p < PORTS; p++)
            ready_stall[p] = 1'b1;
        wait_cycles(300);
        for (int p = 0; p < PORTS; p++) begin
            ready_stall[p] = 1'b0;
            ready_percent[p] = 100;
        end
        wait_cycles(200);
        for (int p = 0; p < PORTS; p++)
            ready_percent[p] = 3 + 5 * p;
        wait_cycles(1200);
        for (int p = 0; p < PORTS; p++)
            traffic_left[p] = 0;
        wait_senders();
        for (int p = 0; p < PORTS; p++)
            ready_percent[p] = 100;
        final_counters(16, 1'b1);
    endtask

    // =========================================================================
    // Test: core reset alone and both resets, in mid-traffic
    // =========================================================================
    task automatic standard_tables();
        for (int r = 0; r < 4; r++)
            load_loss_row(r, loss_value($urandom_range(8000), $urandom_range(40000), $urandom_range(8000),
                                        $urandom_range(50000)));
        make_distribution(0, SHAPE_SMALL);
        make_distribution(1, SHAPE_WIDE);
        load_distribution(0);
        load_distribution(1);
    endtask

    task automatic full_traffic(int flows);
        for (int p = 0; p < PORTS; p++) begin
            set_traffic(p, 0, flows - 1, 0, 3, 0, 1, 40, 1, 5);
            traffic_left[p] = -1;
        end
    endtask

    task automatic test_reset_core();
        logic [31:0] data;
        start_run(150000);
        standard_tables();
        full_traffic(16);
        wait_cycles(1500 + $urandom_range(300));

        for (int round = 0; round < 4; round++) begin
            // a row commit and a counter read in flight when rst_n falls
            fork
                begin
                    load_loss_row(100 + round, {$urandom, $urandom});
                    read_counters($urandom_range(7), $urandom_range(15), 1'b0);
                end
                begin
                    wait_cycles(3 + $urandom_range(6));
                    core_reset(16 + round * 5);
                    #(period_ns / 4.0);
                end
            join
            // a second core reset while the ports initialise
            if (round == 2) begin
                wait_cycles(300 + $urandom_range(400));
                core_reset(16);
                #(period_ns / 4.0);
            end
            // the first AXI access after the core reset ends, while it initialises
            write_reg(loss_address(10, 0), 32'h0000_0000);
            write_reg(loss_address(10, 1), 32'h0000_FFFF);
            axi_read_op(18'h00004);
            data = rd_rdata;
            if (rd_resp === RESP_OKAY && data[8] !== 1'b1)
                fail($sformatf("STATUS %03h answered OKAY after the core came out of reset", data));
            wait_cycles(1200 + $urandom_range(500));
            read_counters($urandom_range(7), $urandom_range(15), 1'b0);
            wait_cycles(200);
        end

        // requests issued while the core is held in reset must wait or fail
        fork
            core_reset(80);
            begin
                wait_cycles(30);
                write_reg(loss_address(12, 0), 32'h0);
                read_reg(18'h00000, data);
                write_reg(loss_address(12, 1), 32'hFFFF_FFFF);
            end
        join
        wait_cycles(1500);

        // both resets at their minimum lengths from a random traffic state
        for (int round = 0; round < 3; round++) begin
            write_reg(loss_address(110 + round, 0), $urandom);
            fork
                write_reg(loss_address(110 + round, 1), $urandom);
                begin
                    wait_cycles(2 + $urandom_range(9));
                    both_resets(8);
                end
            join
            // first cycle after both resets: descriptors were held valid throughout
            write_reg(loss_address(11, 0), {$urandom});
            write_reg(loss_address(11, 1), {$urandom});
            wait_cycles(1500 + $urandom_range(500));
        end
        for (int p = 0; p < PORTS; p++)
            traffic_left[p] = 0;
        final_counters(16, 1'b1);
    endtask

    // =========================================================================
    // Test: AXI reset alone, in each cycle of a commit and of a counter read
    // =========================================================================
    task automatic test_reset_axi();
        int          commit_cycles;
        int          read_cycles;
        logic [31:0] data;
        start_run(200000);
        standard_tables();
        load_loss_row(20, loss_value(0, 0, 0, 0));
        load_loss_row(21, loss_value(0, 0, 16'hFFFF, 16'hFFFF));

        // known counts on two quiet flows of port 7
        for (int i = 0; i < 5; i++) begin
            arrival_now[7] = arrival_now[7] + 10;
            send(7, make_desc(7, 200, arrival_now[7], 0, 0, 1'b0));
        end
        for (int i = 0; i < 9; i++) begin
            arrival_now[7] = arrival_now[7] + 10;
            send(7, make_desc(7, 201, arrival_now[7], 0, 0, 1'b0));
        end
        wait_all_idle(3000);
        full_traffic(16);
        wait_cycles(300);

        // axi_rst_n alone in mid-traffic, during a counter read
        fork
            read_counters(2, 3, 1'b0);
            begin
                wait_cycles(4);
                axi_reset(8);
            end
        join
        write_reg(loss_address(12, 0), 32'h1);
        write_reg(loss_address(12, 1), 32'h2);

        // lengths of one commit and one counter read
        write_reg(loss_address(30, 0), 32'h0);
        write_reg(loss_address(30, 1), 32'h0);
        commit_cycles = last_write_cycles + 3;
        read_reg(counter_address(7, 200, 0), data);
        read_cycles = last_read_cycles + 3;
        note($sformatf("commit response after %0d AXI cycles, counter read after %0d", commit_cycles - 3,
                       read_cycles - 3));

        for (int k = 0; k <= commit_cycles; k++) begin
            bit drop_all;
            drop_all = k % 2;
            write_reg(loss_address(31, 0), $urandom);
            fork
                write_reg(loss_address(31, 1), $urandom);
                begin
                    axi_align();
                    repeat (k) axi_next_drive();
                    axi_reset(8);
                end
            join
            // the new request starts in the first cycle after the reset
            write_reg(loss_address(22, 0), 32'h0);
            write_reg(loss_address(22, 1), drop_all ? 32'hFFFF_FFFF : 32'h0);
            for (int i = 0; i < 3; i++) begin
                arrival_now[7] = arrival_now[7] + 10;
                send(7, make_desc(7, 210, arrival_now[7], 22, 0, 1'b0));
            end
        end

        for (int k = 0; k <= read_cycles; k++) begin
            fork
                begin
                    axi_read_op(counter_address(7, 200, 0));
                    if (!rd_aborted && rd_resp === RESP_OKAY && rd_rdata !== 32'd5)
                        fail($sformatf("counter read of port 7 flow 200 gave %0d, expected 5", rd_rdata));
                end
                begin
                    axi_align();
                    repeat (k) axi_next_drive();
                    axi_reset(8);
                end
            join
            axi_read_op(counter_address(7, 201, 0));
            if (rd_resp !== RESP_OKAY || rd_rdata !== 32'd9)
                fail($sformatf("first counter read after an AXI reset in cycle %0d gave %0d (%s), expected 9",
                               k, rd_rdata, resp_name(rd_resp)));
        end
        for (int p = 0; p < PORTS; p++)
            traffic_left[p] = 0;
        final_counters(16, 1'b1);
    endtask

    // =========================================================================
    // Test: first arrival after reset, arrival gaps and the walk bound
    // =========================================================================
    task automatic first_arrivals(longint first);
        for (int p = 0; p < PORTS; p++) begin
            arrival_now[p] = first + 64'(p);
            for (int i = 0; i < 12; i++) begin
                send(p, make_desc(p, i % 4, arrival_now[p], i % 2, i % 2, (i / 4) % 2));
                arrival_now[p] = arrival_now[p] + $urandom_range(3);
            end
        end
        wait_all_idle(8000);
    endtask

    task automatic test_arrival();
        longint gaps [3];
        start_run(200000);
        load_loss_row(0, loss_value(0, 0, 0, 0));
        load_loss_row(1, loss_value(16'h3000, 16'h6000, 16'h1000, 16'h9000));
        make_distribution(0, SHAPE_SMALL);
        make_distribution(1, SHAPE_LARGE);
        make_distribution(2, SHAPE_ZERO);
        for (int d = 0; d < 3; d++)
            load_distribution(d);

        // first descriptor with arrival mod 2^33 above 2^32, then below
        first_arrivals(64'd5000000000);
        final_counters(4, 1'b0);
        core_reset(16);
        first_arrivals(64'd3 * (64'd1 << 33) + 64'd12345);
        final_counters(4, 1'b0);
        core_reset(16);
        first_arrivals((64'd1 << 48) - 64'd40);

        // gaps of 2^31 - 1, 2^31 and 2^33 after a long delay on the same flow
        gaps[0] = (64'd1 << 31) - 1;
        gaps[1] = 64'd1 << 31;
        gaps[2] = 64'd1 << 33;
        for (int g = 0; g < 3; g++) begin
            for (int p = 0; p < PORTS; p++) begin
                longint gap;
                gap = gaps[(g + p) % 3];
                arrival_now[p] = arrival_now[p] + 100;
                send(p, make_desc(p, 20, arrival_now[p], 0, 1, 1'b0));
                send(p, make_desc(p, 21, arrival_now[p], 0, 1, 1'b1));
                arrival_now[p] = arrival_now[p] + gap;
                for (int i = 0; i < 6; i++) begin
                    send(p, make_desc(p, 20 + i % 2, arrival_now[p], 0, 2, i >= 4));
                    arrival_now[p] = arrival_now[p] + 2;
                end
            end
            wait_all_idle(10000);
        end

        // steady traffic through the first walks after the rebuild: each
        // walk takes its bound from the arrivals, so nothing is held
        for (int p = 0; p < PORTS; p++) begin
            set_traffic(p, 0, 15, 0, 0, 2, 2, 30, 1, 3);
            traffic_left[p] = 1200;
        end
        expect_no_holds();
        wait_all_idle(5000);

        // idle gap just under 2^31 from the last accepted arrival, but not from the last complete walk
        for (int p = 0; p < PORTS; p++) begin
            arrival_now[p] = arrival_now[p] + 50;
            send(p, make_desc(p, 30, arrival_now[p], 0, 2, 1'b0));
            arrival_now[p] = arrival_now[p] + (64'd3 << 30);
            send(p, make_desc(p, 31, arrival_now[p], 0, 2, 1'b0));
        end
        wait_all_idle(10000);
        for (int p = 0; p < PORTS; p++) begin
            arrival_now[p] = arrival_now[p] + (64'd1 << 31) - 2;
            send(p, make_desc(p, 31, arrival_now[p], 0, 0, 1'b0));
            arrival_now[p] = arrival_now[p] + (64'd1 << 31) - 1;
            send(p, make_desc(p, 30, arrival_now[p], 0, 0, 1'b0));
            send(p, make_desc(p, 30, arrival_now[p] + 1, 0, 0, 1'b1));
        end
        wait_all_idle(10000);

        // A release 2^32 - 1 after an arrival 2^31 - 1 past the walk bound G
        // lies one step below the top of the walk window [G - 2^31, G + 2^32 + 2^31).
        // The walks must keep it, and the flow's next in-order packet waits for it.
        make_distribution(3, SHAPE_MAXIMUM);
        load_distribution(3);
        for (int p = 0; p < PORTS; p++) begin
            arrival_now[p] = (arrival_now[p] + 64) | 64'h7FFF_FFFF;
            send(p, make_desc(p, 40, arrival_now[p], 0, 2, 1'b0));
        end
        wait_all_idle(10000);
        wait_cycles(4000);
        // G is now the flow 40 arrival, whose bits 30 to 0 are all ones, so a
        // floor bit that reaches the gap check as 0 holds this descriptor
        for (int p = 0; p < PORTS; p++) begin
            arrival_now[p] = arrival_now[p] + (64'd1 << 31) - 1;
            send(p, make_desc(p, 41, arrival_now[p], 0, 3, 1'b0));
        end
        expect_no_holds();
        wait_all_idle(5000);
        wait_cycles(4000);
        for (int p = 0; p < PORTS; p++) begin
            arrival_now[p] = arrival_now[p] + 1;
            send(p, make_desc(p, 41, arrival_now[p], 0, 2, 1'b0));
        end
        wait_all_idle(5000);
        final_counters(40, 1'b1);
    endtask

    // =========================================================================
    // Test: an idle just under 2^48 ns while the walk bound lags
    // =========================================================================
    // Within the first walk after initialization, steps of 2^22 ns move T
    // about 2^30 ns past G, and flow 7 keeps a release about 2^32 ns ahead.
    // An idle of 2^48 ns less x, with x below T - G, is an idle of 2^31 ns or
    // more, so flow 7's next packets leave at their arrival plus their own
    // delay.
    task automatic test_idle_wrap();
        longint short_of [PORTS];
        start_run(200000);
        load_loss_row(0, loss_value(0, 0, 0, 0));
        make_distribution(0, SHAPE_SMALL);
        make_distribution(1, SHAPE_LARGE);
        load_distribution(0);
        load_distribution(1);
        short_of = '{64'd1, 64'd1000, 64'd1 << 20, 64'd1 << 26, 64'd2, 64'd999, 64'd1 << 16, 64'd1 << 24};
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < 256; i++) begin
                arrival_now[p] = arrival_now[p] + (64'd1 << 22);
                send(p, make_desc(p, (i % 2) ? 7 : 8 + i % 16, arrival_now[p], 0, 1, 1'b0));
            end
            arrival_now[p] = arrival_now[p] + (64'd1 << 48) - short_of[p];
            for (int i = 0; i < 8; i++) begin
                send(p, make_desc(p, 7, arrival_now[p], 0, 0, 1'b0));
                arrival_now[p] = arrival_now[p] + 3;
            end
        end
        wait_all_idle(20000);
        final_counters(24, 1'b1);
    endtask

    // Every presented descriptor is taken within two slots
    task automatic expect_no_holds();
        bit busy;
        busy = 1'b1;
        while (busy) begin
            @(posedge clk);
            busy = senders_running > 0;
            for (int p = 0; p < PORTS; p++) begin
                if (traffic_left[p] != 0 || source_queue[p].size() > 0 || presented_valid[p])
                    busy = 1'b1;
                if (presented_valid[p] && edge_count - presented_edge[p] > 6)
                    fail($sformatf("port %0d held a descriptor for %0d cycles with no arrival gap",
                                   p, edge_count - presented_edge[p]));
            end
        end
    endtask

    // =========================================================================
    // Test: a flow under total loss for a long time, then passing
    // =========================================================================
    task automatic test_aging();
        start_run(250000);
        load_loss_row(0, loss_value(0, 0, 0, 0));
        load_loss_row(1, loss_value(0, 0, 16'hFFFF, 16'hFFFF));
        make_distribution(0, SHAPE_ZERO);
        make_distribution(1, SHAPE_SMALL);
        load_distribution(0);
        load_distribution(1);

        // flows with old releases that only the walk can age
        for (int p = 0; p < PORTS; p++)
            for (int f = 20; f < 36; f++) begin
                arrival_now[p] = arrival_now[p] + 3;
                send(p, make_desc(p, f, arrival_now[p], 0, 1, f % 2));
            end
        wait_all_idle(5000);

        for (int p = 0; p < PORTS; p++) begin
            automatic int port = p;
            senders_running++;
            fork
                begin
                    burst(port, 7, 4, 0, 1, 1'b0, 10);
                    // low arrival bits all ones, so every floor bit below 2^20 is set
                    arrival_now[port] = arrival_now[port] | 64'hF_FFFF;
                    burst(port, 7, 4400, 1, 1, port % 2, 1 << 20);
                    senders_running--;
                end
            join_none
        end
        // the walks keep the gap from their bound under 2^31 ns here, so no
        // descriptor may be held
        expect_no_holds();
        wait_all_idle(5000);

        // Flow 7 was skipped by every walk, so only its drops raised it to
        // the floor. Once a walk has completed after the last drop, an arrival
        // just under 2^31 ns past the walk bound must still see that floor.
        wait_cycles(4000);
        for (int p = 0; p < PORTS; p++) begin
            arrival_now[p] = arrival_now[p] + (64'd1 << 31) - 2;
            send(p, make_desc(p, 7, arrival_now[p], 0, 0, 1'b0));
        end
        wait_all_idle(5000);
        for (int p = 0; p < PORTS; p++) begin
            automatic int port = p;
            senders_running++;
            fork
                begin
                    burst(port, 7, 30, 0, 0, port % 2, 3);
                    for (int f = 8; f < 40; f++)
                        burst(port, f, 2, 0, 0, f % 3 == 0, 3);
                    senders_running--;
                end
            join_none
        end
        wait_senders();
        wait_all_idle(20000);
        final_counters(4, 1'b0);
    endtask

    // =========================================================================
    // Test: register map, errors and AXI before any descriptor
    // =========================================================================
    task automatic expect_write(logic [17:0] address, logic [31:0] data, logic [3:0] strobe, int mask);
        axi_write_op(address, data, strobe);
        if (!resp_in(op_resp, mask))
            fail($sformatf("write to %05h strobe %h answered %s", address, strobe, resp_name(op_resp)));
    endtask

    task automatic expect_read(logic [17:0] address, int mask);
        axi_read_op(address);
        if (!resp_in(rd_resp, mask))
            fail($sformatf("read of %05h answered %s", address, resp_name(rd_resp)));
    endtask

    // Clears and readouts of quiet flows. Each probe flow differs from flow 0
    // or flow 255 in one index bit and gets its own count, so a readout or a
    // clear of a neighbouring row shows.
    task automatic counter_commands();
        int probe [18];
        int held_flow [PORTS];
        for (int b = 0; b < 8; b++) begin
            probe[b] = 1 << b;
            probe[8 + b] = 255 ^ (1 << b);
        end
        probe[16] = 0;
        probe[17] = 255;
        wait_all_idle(5000);
        wait_cycles(40);

        // clear every probe, then count 1 to 18 packets on them
        for (int p = 0; p < PORTS; p++)
            for (int i = 0; i < 18; i++)
                clear_counters(p, probe[i]);
        for (int p = 0; p < PORTS; p++)
            for (int i = 0; i < 18; i++)
                for (int n = 0; n <= i; n++) begin
                    arrival_now[p] = arrival_now[p] + 3;
                    send(p, make_desc(p, probe[i], arrival_now[p], 0, 0, n % 2));
                end
        wait_all_idle(5000);
        wait_cycles(40);
        for (int p = 0; p < PORTS; p++)
            for (int i = 0; i < 18; i++) begin
                if (settled_word(p, probe[i], 0) != i + 1)
                    fail($sformatf("bench: probe flow %0d of port %0d holds %0d events", probe[i], p,
                                   settled_word(p, probe[i], 0)));
                expect_counter(p, probe[i], 0, settled_word(p, probe[i], 0));
            end

        // clear every second probe: only the addressed row is cleared
        for (int p = 0; p < PORTS; p++)
            for (int i = 0; i < 18; i += 2)
                clear_counters(p, probe[i]);
        for (int p = 0; p < PORTS; p++)
            for (int i = 0; i < 18; i++)
                expect_counter(p, probe[i], 0, settled_word(p, probe[i], 0));

        // a clear, or a readout on another port, leaves a snapshot as it was
        for (int p = 0; p < PORTS; p++) begin
            held_flow[p] = probe[2 * p + 1];
            expect_counter(p, held_flow[p], 0, settled_word(p, held_flow[p], 0));
        end
        for (int p = 0; p < PORTS; p++)
            clear_counters(p, 255);
        for (int p = 0; p < PORTS; p++)
            for (int w = 1; w < 5; w++)
                expect_counter(p, 255, w, settled_word(p, held_flow[p], w));

        // clears while every slot of the port reads another flow
        for (int p = 0; p < PORTS; p++) begin
            set_traffic(p, 40, 47, 0, 0, 0, 0, 0, 1, 3);
            traffic_left[p] = -1;
        end
        wait_cycles(60);
        for (int p = 0; p < PORTS; p++)
            for (int i = 1; i < 16; i += 2)
                clear_counters(p, probe[i]);
        for (int p = 0; p < PORTS; p++)
            traffic_left[p] = 0;
        wait_all_idle(5000);
        wait_cycles(40);
        for (int p = 0; p < PORTS; p++)
            for (int i = 1; i < 16; i += 2)
                expect_counter(p, probe[i], 0, settled_word(p, probe[i], 0));

        // a clear while the port holds back a descriptor of the cleared flow,
        // so that flow stands in the event pipeline with no event in it
        for (int p = 0; p < PORTS; p++) begin
            ready_stall[p] = 1'b1;
            for (int n = 0; n < 10; n++) begin
                arrival_now[p] = arrival_now[p] + 3;
                send(p, make_desc(p, 255, arrival_now[p], 0, 0, 1'b0));
            end
        end
        wait_cycles(100);
        for (int p = 0; p < PORTS; p++) begin
            if (source_queue[p].size() == 0 || !presented_valid[p] || accepted[p].size() == 0)
                fail($sformatf("bench: port %0d is not holding a descriptor back", p));
            clear_counters(p, 255);
        end
        for (int p = 0; p < PORTS; p++)
            ready_stall[p] = 1'b0;
        wait_all_idle(5000);
        wait_cycles(40);
        for (int p = 0; p < PORTS; p++)
            expect_counter(p, 255, 0, settled_word(p, 255, 0));
    endtask

    task automatic test_axi_map();
        logic [31:0] data;
        logic [17:0] unmapped [7];
        unmapped = '{18'h0000C, 18'h00FFC, 18'h04080, 18'h07FFC, 18'h0C000, 18'h1FFFC, 18'h10000};
        start_run(100000);

        // AXI opens with every port idle
        read_reg(18'h00000, data);
        read_reg(18'h00002, data);
        read_reg(18'h00008, data);
        check_status(32'h100, 32'h1FF);
        for (int p = 0; p < PORTS; p++)
            expect_write(flow_state_address(p, 5), 32'h1, 4'hF, SLVERR_MASK);

        // no snapshot has been loaded since the reset
        for (int p = 0; p < PORTS; p++)
            for (int w = 1; w < 5; w++)
                expect_counter(p, 3 * p, w, 32'h0);
        standard_tables();
        load_loss_row(5, loss_value(0, 0, 0, 16'hFFFF));

        // ports 0 to 3 open, 4 to 7 stay closed
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < 4; i++) begin
                arrival_now[p] = arrival_now[p] + 4;
                send(p, make_desc(p, i, arrival_now[p], 0, 0, 1'b0));
            end
        wait_all_idle(5000);
        check_status(32'h10F, 32'h1FF);
        expect_write(flow_state_address(2, 3), 32'h1, 4'hF, OK_MASK);
        expect_write(flow_state_address(6, 3), 32'h1, 4'hF, SLVERR_MASK);

        // errors
        for (int order = 0; order < 4; order++) begin
            aw_w_order = order;
            expect_write(18'h00000, 32'h1234, 4'hF, SLVERR_MASK);
            expect_write(18'h00004, 32'h1234, 4'hF, SLVERR_MASK);
            expect_write(18'h00008, 32'h1234, 4'hF, SLVERR_MASK);
        end
        aw_w_order = 0;
        for (int w = 1; w < 5; w++)
            expect_write(counter_address(1, 2, w), 32'h0, 4'hF, SLVERR_MASK);
        expect_write(counter_address(1, 300, 0), 32'h0, 4'hF, SLVERR_MASK);
        expect_read(counter_address(1, 300, 0), SLVERR_MASK);
        expect_write(flow_state_address(1, 256), 32'h0, 4'hF, SLVERR_MASK);
        expect_write(flow_state_address(1, 511), 32'h0, 4'hF, SLVERR_MASK);
        expect_read(loss_address(3, 0), SLVERR_MASK);
        expect_read(loss_address(3, 1), SLVERR_MASK);
        expect_read(delay_address(0, 7, 2), SLVERR_MASK);
        expect_read(delay_address(1, 200, 3), SLVERR_MASK);
        expect_read(seed_address(4, 1), SLVERR_MASK);
        expect_read(flow_state_address(0, 1), SLVERR_MASK);
        for (int i = 0; i < 7; i++) begin
            expect_read(unmapped[i], DECERR_MASK);
            expect_write(unmapped[i], 32'h5, 4'hF, DECERR_MASK);
        end

        // loss rows past 127 and counter words past 4 are answered with an error
        expect_read(18'h01400, SLVERR_MASK | DECERR_MASK);
        expect_write(18'h01FF8, 32'h5, 4'hF, SLVERR_MASK | DECERR_MASK);
        for (int w = 5; w < 8; w++) begin
            expect_read(counter_address(2, 1, w), SLVERR_MASK | DECERR_MASK);
            expect_write(counter_address(2, 1, w), 32'h0, 4'hF, SLVERR_MASK | DECERR_MASK);
        end

        // strobes other than all ones write nothing, staged words included
        write_reg(loss_address(6, 0), 32'h0000_0000);
        expect_write(loss_address(6, 0), 32'h0000_FFFF, 4'h7, SLVERR_MASK);
        write_reg(loss_address(6, 1), 32'hFFFF_0000);
        load_loss_row(7, loss_value(0, 0, 0, 0));
        expect_write(loss_address(7, 0), 32'h0000_FFFF, 4'hF, OK_MASK);
        expect_write(loss_address(7, 1), 32'hFFFF_FFFF, 4'hE, SLVERR_MASK);
        expect_write(loss_address(7, 1), 32'hFFFF_FFFF, 4'h0, SLVERR_MASK);
        expect_write(flow_state_address(1, 9), 32'h1, 4'h3, SLVERR_MASK);
        expect_write(counter_address(1, 0, 0), 32'h0, 4'h1, SLVERR_MASK);
        for (int p = 0; p < 4; p++)
            for (int i = 0; i < 6; i++) begin
                arrival_now[p] = arrival_now[p] + 4;
                send(p, make_desc(p, 9 + i % 3, arrival_now[p], 6 + i % 2, 0, 1'b0));
            end
        wait_all_idle(5000);

        // new delay content, used from the first descriptor after the response
        for (int round = 0; round < 2; round++) begin
            make_distribution(1, round ? SHAPE_ALTERNATE : SHAPE_RANDOM);
            load_distribution(1);
            for (int p = 0; p < 4; p++)
                for (int i = 0; i < 6; i++) begin
                    arrival_now[p] = arrival_now[p] + 4;
                    send(p, make_desc(p, 12 + i % 3, arrival_now[p], 0, 1, i % 2));
                end
            wait_all_idle(5000);
        end

        // seeds through AXI, in all handshake orders
        for (int p = 0; p < PORTS; p++) begin
            rng_t s;
            aw_w_order = p % 4;
            s.s0 = {$urandom, $urandom};
            s.s1 = {$urandom, $urandom};
            write_seed(p, s);
        end
        aw_w_order = 0;

        // a zero seed is kept as written, so the port draws zeros from then on
        begin
            rng_t zero;
            zero.s0 = 64'h0;
            zero.s1 = 64'h0;
            write_seed(5, zero);
        end

        // address bits 1 and 0 are ignored
        write_reg(loss_address(8, 0) | 18'h3, 32'h0000_0000);
        write_reg(loss_address(8, 1) | 18'h2, 32'h0000_FFFF);
        for (int i = 0; i < 4; i++) begin
            arrival_now[1] = arrival_now[1] + 4;
            send(1, make_desc(1, 20 + i, arrival_now[1], 8, 0, 1'b0));
        end

        for (int p = 0; p < PORTS; p++) begin
            set_traffic(p, 0, 7, 0, 3, 0, 1, 50, 1, 3);
            traffic_left[p] = 60;
        end
        wait_all_idle(5000);
        counter_commands();
        check_status(32'h1FF, 32'h1FF);
        final_counters(12, 1'b1);
    endtask

    // =========================================================================
    // Run selection
    // =========================================================================
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("debug_from=%d", debug_from));
        if ($value$plusargs("seed=%d", run_seed))
            void'($urandom(run_seed));
        $display("NOTE test %s, clk period %0.3f ns", test_name, period_ns);
        case (test_name)
            "workload":      test_workload();
            "flow_burst":    test_flow_burst();
            "delay_sweep":   test_delay_sweep();
            "loss_extremes": test_loss_extremes();
            "backpressure":  test_backpressure();
            "reset_core":    test_reset_core();
            "reset_axi":     test_reset_axi();
            "arrival":       test_arrival();
            "aging":         test_aging();
            "idle_wrap":     test_idle_wrap();
            "axi_map":       test_axi_map();
            default:         fail($sformatf("unknown test %s", test_name));
        endcase
        wait_cycles(20);
        for (int p = 0; p < PORTS; p++)
            if (accepted[p].size() != 0)
                fail($sformatf("port %0d ends with %0d verdicts missing", p, accepted[p].size()));
        note($sformatf("accepted %0d %0d %0d %0d %0d %0d %0d %0d descriptors",
                       accept_count[0], accept_count[1], accept_count[2], accept_count[3],
                       accept_count[4], accept_count[5], accept_count[6], accept_count[7]));
        note($sformatf("longest wait for acceptance %0d %0d %0d %0d %0d %0d %0d %0d cycles, %0d counter reads checked",
                       longest_wait[0], longest_wait[1], longest_wait[2], longest_wait[3],
                       longest_wait[4], longest_wait[5], longest_wait[6], longest_wait[7], counter_checks));
        finish_run();
    end

endmodule
