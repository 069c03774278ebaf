// ============================================================================
// hvx_tb.sv  Self-checking top-level testbench of the exchanger
// ============================================================================

module hvx_tb;

    timeunit      1ns;
    timeprecision 1ps;

    import hvx_ref_model_pkg::*;

    // ------------------------------------------------------------------------
    // Bench constants
    // ------------------------------------------------------------------------

    localparam real         DRIVE_DELAY       = 0.150;
    localparam real         TCLK_PERIOD       = 10.0;
    localparam int unsigned IRST_MINIMUM      = 32;
    localparam int unsigned ERST_MINIMUM      = 8;
    localparam int unsigned RRST_MINIMUM      = 4;
    localparam int unsigned RESET_GRACE       = 6;
    localparam int unsigned RCLK_RESET_GRACE  = 4;
    localparam int unsigned IRST_ACK_GRACE    = 6;
    localparam int unsigned ACK_TIMEOUT       = 16;
    localparam int unsigned ACCESS_CYCLES     = ACK_TIMEOUT + 3;
    localparam int unsigned LATENCY_LIMIT     = 10;
    localparam int unsigned THROUGHPUT_GOAL   = 3600;
    localparam int unsigned SKID_DEPTH        = 2;
    localparam int unsigned PREFETCH_DEPTH    = 3;
    localparam int unsigned BANK_WORDS        = 128;
    localparam int unsigned GRANT_TO_OUTPUT   = 6;
    localparam int unsigned ERROR_LIMIT       = 20;

    typedef enum int {
        READY_HIGH,
        READY_LOW,
        READY_RANDOM,
        READY_BURST
    } ready_mode_t;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    `include "hvx_dut.svh"

    // ------------------------------------------------------------------------
    // Run settings and bookkeeping
    // ------------------------------------------------------------------------

    string        test_name;
    int unsigned  seed;
    real          period_ns;
    int           eclk_offset_ps;
    int           rclk_phase_ps;
    int           rclk_period_ps;
    int unsigned  watchdog_us;
    int unsigned  error_count;
    bit           monitor_active;
    bit           finishing;
    bit [31:0]    random_state;
    int unsigned  stage_depth;
    hvx_ref_model model;

    event         iclk_tick;
    event         eclk_tick;
    event         rclk_tick;
    realtime      last_iclk_edge;
    realtime      last_eclk_edge;
    longint unsigned iclk_cycle;
    longint unsigned eclk_cycle;
    longint unsigned rclk_cycle;

    // Reset tracking, in cycles of the observing clock
    int unsigned  irst_low_iclk;
    int unsigned  queue_reset_low_eclk;
    int unsigned  irst_low_rclk;
    int unsigned  rrst_low_rclk;

    // Ingress drivers
    bit           source_enable     [4];
    int unsigned  source_budget     [4];
    int unsigned  source_percent    [4];
    bit [3:0]     source_dest_mask  [4];
    bit           source_misbehave  [4];
    int           stager_room       [4];
    bit           irst_garbage;
    int unsigned  credits           [4];
    int unsigned  credit_ceiling    [4];
    int unsigned  credit_floor      [4];
    bit           credit_tracking   [4];
    int unsigned  sent_total        [4];
    bit           record_dests;
    int           recorded_dests    [4][$];

    // Egress sinks
    ready_mode_t  ready_mode        [4];
    int unsigned  ready_percent     [4];
    int unsigned  burst_high        [4];
    int unsigned  burst_low         [4];
    int unsigned  burst_phase       [4];
    bit           previous_valid    [4];
    bit           previous_ready    [4];
    logic [53:0]  previous_vector   [4];
    logic [1:0]   previous_source   [4];
    int unsigned  transfers_total;
    bit           record_deliveries;
    int           delivered_sources [4][$];
    bit           window_open;
    int unsigned  window_transfers;
    int unsigned  window_cycles;

    // Idle with every gate enable at 1, read by the clock gate check
    bit           gates_resting;

    // Vectors that enter each stager head while the gate check counts them
    bit           heads_counted;
    int unsigned  head_entries      [4];

    // Latency measurement
    bit           measure_latency;
    realtime      latency_send_edge [longint unsigned];
    int unsigned  latency_maximum;
    int unsigned  latency_samples;

    // Register port
    bit           access_pending;
    bit           ack_now;
    logic [31:0]  rdata_now;
    bit           ack_previous;
    bit           count_exact;
    realtime      last_rclk_tick = -1.0;
    int           status_sink;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function automatic void report_error(string text);
        error_count++;
        if (error_count <= ERROR_LIMIT) begin
            $display("ERROR %0.3f ns: %s", $realtime, text);
        end
        if (error_count == ERROR_LIMIT && !finishing) begin
            finishing = 1'b1;
            $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
            $error("bench failed");
            $finish;
        end
    endfunction

    task automatic finish_bench();
        finishing = 1'b1;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %s, %0d errors", test_name, error_count);
            $error("bench failed");
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    // Own generator, so that every simulator draws the same stimulus
    function automatic bit [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        if (limit == 0) begin
            return 0;
        end
        return random_word() % limit;
    endfunction

    function automatic int unsigned random_range(int unsigned low, int unsigned high);
        return low + random_below(high - low + 1);
    endfunction

    function automatic bit random_percent(int unsigned percent);
        return random_below(100) < percent;
    endfunction

    function automatic bit [53:0] random_vector();
        return {random_word(), random_word()};
    endfunction

    function automatic int random_dest(bit [3:0] mask);
        int choices [$];
        for (int d = 0; d < 4; d++) begin
            if (mask[d]) begin
                choices.push_back(d);
            end
        end
        if (choices.size() == 0) begin
            return 0;
        end
        return choices[random_below(choices.size())];
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    int           iclk_start_ps;
    int           eclk_start_ps;
    int           iclk_high_ps;
    int           iclk_low_ps;
    int           rclk_high_ps;
    int           rclk_low_ps;
    bit           clocks_configured = 1'b0;

    // Functional clocks parked low, each at the end of a whole cycle
    bit           park_clocks       = 1'b0;
    bit           iclk_parked       = 1'b0;
    bit           eclk_parked       = 1'b0;
    bit           rclk_parked       = 1'b0;

    task automatic configure_clocks();
        int period_ps;
        period_ps     = $rtoi(period_ns * 1000.0 + 0.5);
        iclk_high_ps  = period_ps / 2;
        iclk_low_ps   = period_ps - iclk_high_ps;
        rclk_high_ps  = rclk_period_ps / 2;
        rclk_low_ps   = rclk_period_ps - rclk_high_ps;
        iclk_start_ps = 100;
        eclk_start_ps = 100 + eclk_offset_ps;
        clocks_configured = 1'b1;
    endtask

    initial begin : iclk_generator
        wait (clocks_configured);
        #(iclk_start_ps / 1000.0);
        forever begin
            if (park_clocks) begin
                iclk_parked = 1'b1;
                wait (!park_clocks);
                iclk_parked = 1'b0;
                #(iclk_start_ps / 1000.0);
            end
            iclk = 1'b1;
            #(iclk_high_ps / 1000.0);
            iclk = 1'b0;
            #(iclk_low_ps / 1000.0);
        end
    end

    initial begin : eclk_generator
        wait (clocks_configured);
        #(eclk_start_ps / 1000.0);
        forever begin
            if (park_clocks) begin
                eclk_parked = 1'b1;
                wait (!park_clocks);
                eclk_parked = 1'b0;
                #(eclk_start_ps / 1000.0);
            end
            eclk = 1'b1;
            #(iclk_high_ps / 1000.0);
            eclk = 1'b0;
            #(iclk_low_ps / 1000.0);
        end
    end

    initial begin : rclk_generator
        wait (clocks_configured);
        #(rclk_phase_ps / 1000.0);
        forever begin
            if (park_clocks) begin
                rclk_parked = 1'b1;
                wait (!park_clocks);
                rclk_parked = 1'b0;
                #(rclk_phase_ps / 1000.0);
            end
            rclk = 1'b1;
            #(rclk_high_ps / 1000.0);
            rclk = 1'b0;
            #(rclk_low_ps / 1000.0);
        end
    end

    // The tester clock is stopped in functional operation of the power
    // runs, and runs in every other run
    bit           tclk_functional   = 1'b1;
    bit           tclk_running      = 1'b1;

    initial begin : tclk_generator
        wait (clocks_configured);
        #3.0;
        forever begin
            if (!tclk_running) begin
                wait (tclk_running);
            end
            tclk = 1'b1;
            #(TCLK_PERIOD / 2.0);
            tclk = 1'b0;
            #(TCLK_PERIOD / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Ingress drivers and credit checks (iclk)
    // ------------------------------------------------------------------------

    task automatic drive_source(int s);
        bit          send;
        int          d;
        bit [53:0]   vector;
        int unsigned serial;

        send = 1'b0;
        if (irst_n === 1'b0) begin
            credits[s] = 0;
            if (irst_garbage && irst_low_iclk >= RESET_GRACE && random_percent(50)) begin
                in_valid[s]  = 1'b1;
                in_vector[s] = random_vector();
                in_dest[s]   = 2'(random_below(4));
            end else begin
                in_valid[s]  = 1'b0;
                in_vector[s] = random_vector();
                in_dest[s]   = 2'(random_below(4));
            end
            return;
        end

        if (source_enable[s] && source_budget[s] > 0 && (credits[s] > 0 || source_misbehave[s])) begin
            send = random_percent(source_percent[s]);
        end

        if (send) begin
            d      = random_dest(source_dest_mask[s]);
            vector = random_vector();
            in_valid[s]  = 1'b1;
            in_vector[s] = vector;
            in_dest[s]   = 2'(d);
            source_budget[s]--;
            sent_total[s]++;
            if (credits[s] > 0) begin
                credits[s]--;
            end
            if (credit_floor[s] > 0) begin
                credit_floor[s]--;
            end
            if (source_misbehave[s] && stager_room[s] <= 0) begin
                model.drop(s);
            end else begin
                if (source_misbehave[s]) begin
                    stager_room[s]--;
                end
                serial = model.accept(s, d, vector);
                if (heads_counted) begin
                    head_entries[s]++;
                end
                if (record_dests) begin
                    recorded_dests[s].push_back(d);
                end
                if (measure_latency) begin
                    latency_send_edge[longint'(vector)] = last_iclk_edge;
                end
            end
        end else begin
            in_valid[s]  = 1'b0;
            in_vector[s] = random_vector();
            in_dest[s]   = 2'(random_below(4));
        end
    endtask

    task automatic sample_credit(int s);
        if (!monitor_active) begin
            return;
        end
        if (irst_n === 1'b0) begin
            if (irst_low_iclk >= RESET_GRACE && in_credit[s] !== 1'b0) begin
                report_error($sformatf("in%0d_credit is %b while irst_n holds the block in reset", s, in_credit[s]));
            end
            return;
        end
        if (in_credit[s] === 1'b1) begin
            credits[s]++;
        end else if (in_credit[s] !== 1'b0) begin
            report_error($sformatf("in%0d_credit is %b after reset", s, in_credit[s]));
        end
        if (credit_tracking[s] && credits[s] > credit_ceiling[s]) begin
            report_error($sformatf("source %0d holds %0d credits, more than the ingress limit allows (%0d)",
                                   s, credits[s], credit_ceiling[s]));
            credit_ceiling[s] = credits[s];
        end
    endtask

    initial begin : ingress_loop
        wait (clocks_configured);
        forever begin
            @(posedge iclk);
            last_iclk_edge = $realtime;
            #(DRIVE_DELAY);
            iclk_cycle++;
            if (irst_n === 1'b0) begin
                irst_low_iclk++;
            end else begin
                irst_low_iclk = 0;
            end
            for (int s = 0; s < 4; s++) begin
                drive_source(s);
                sample_credit(s);
            end
            -> iclk_tick;
        end
    end

    // ------------------------------------------------------------------------
    // Egress sinks and link checks (eclk)
    // ------------------------------------------------------------------------

    function automatic bit choose_ready(int d);
        case (ready_mode[d])
            READY_HIGH:   return 1'b1;
            READY_LOW:    return 1'b0;
            READY_RANDOM: return random_percent(ready_percent[d]);
            default: begin
                burst_phase[d]++;
                if (burst_phase[d] >= burst_high[d] + burst_low[d]) begin
                    burst_phase[d] = 0;
                end
                return burst_phase[d] < burst_high[d];
            end
        endcase
    endfunction

    task automatic sink_dest(int d);
        logic        valid;
        logic [53:0] vector;
        logic [1:0]  source;
        bit          ready;
        int unsigned latency;

        valid  = out_valid[d];
        vector = out_vector[d];
        source = out_source[d];
        ready  = choose_ready(d);
        out_ready[d] = ready;

        if (!monitor_active) begin
            previous_valid[d] = 1'b0;
            return;
        end

        if (queue_reset_low_eclk >= RESET_GRACE) begin
            if (valid !== 1'b0) begin
                report_error($sformatf("out%0d_valid is %b while the egress side is in reset", d, valid));
            end
            previous_valid[d] = 1'b0;
            return;
        end

        if (valid !== 1'b0 && valid !== 1'b1) begin
            report_error($sformatf("out%0d_valid is %b", d, valid));
            previous_valid[d] = 1'b0;
            return;
        end

        // Held until the transfer
        if (queue_reset_low_eclk == 0 && previous_valid[d] && !previous_ready[d]) begin
            if (valid !== 1'b1) begin
                report_error($sformatf("out%0d_valid fell without a transfer", d));
            end else if (vector !== previous_vector[d] || source !== previous_source[d]) begin
                report_error($sformatf("out%0d changed from %h/%0d to %h/%0d while stalled",
                                       d, previous_vector[d], previous_source[d], vector, source));
            end
        end

        if (valid === 1'b1 && measure_latency && !(previous_valid[d] && !previous_ready[d])) begin
            if (latency_send_edge.exists(longint'(vector))) begin
                latency = $rtoi((last_eclk_edge - latency_send_edge[longint'(vector)]) / period_ns + 0.5);
                latency_send_edge.delete(longint'(vector));
                latency_samples++;
                if (latency > latency_maximum) begin
                    latency_maximum = latency;
                end
                if (latency > LATENCY_LIMIT) begin
                    report_error($sformatf("uncontended latency %0d cycles from source %0d to destination %0d",
                                           latency, source, d));
                end
            end
        end

        if (valid === 1'b1 && ready) begin
            if (^source === 1'bx || ^vector === 1'bx) begin
                report_error($sformatf("out%0d transfers unknown bits: source %b vector %h", d, source, vector));
            end else if (!model.deliver(d, source, vector)) begin
                report_error(model.last_error);
            end
            transfers_total++;
            if (record_deliveries) begin
                delivered_sources[d].push_back(source);
            end
            if (window_open) begin
                window_transfers++;
            end
        end

        previous_valid[d]  = valid;
        previous_ready[d]  = ready;
        previous_vector[d] = vector;
        previous_source[d] = source;
    endtask

    initial begin : egress_loop
        wait (clocks_configured);
        forever begin
            @(posedge eclk);
            last_eclk_edge = $realtime;
            #(DRIVE_DELAY);
            eclk_cycle++;
            if ((irst_n & erst_n) === 1'b0) begin
                queue_reset_low_eclk++;
            end else begin
                queue_reset_low_eclk = 0;
            end
            if (window_open) begin
                window_cycles++;
            end
            for (int d = 0; d < 4; d++) begin
                sink_dest(d);
            end
            -> eclk_tick;
        end
    end

    // ------------------------------------------------------------------------
    // Register port monitor (rclk)
    // ------------------------------------------------------------------------

    initial begin : register_loop
        wait (clocks_configured);
        forever begin
            @(posedge rclk);
            #(DRIVE_DELAY);
            rclk_cycle++;
            if (irst_n === 1'b0) begin
                irst_low_rclk++;
            end else begin
                irst_low_rclk = 0;
            end
            if (rrst_n === 1'b0) begin
                rrst_low_rclk++;
            end else begin
                rrst_low_rclk = 0;
            end
            ack_now   = (reg_ack === 1'b1);
            rdata_now = reg_rdata;
            if (monitor_active && !(rrst_n === 1'b0 && rrst_low_rclk < RCLK_RESET_GRACE)) begin
                if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
                    report_error($sformatf("reg_ack is %b", reg_ack));
                end
                if (ack_now && ack_previous) begin
                    report_error("reg_ack is high for more than one cycle");
                end
                if (ack_now && irst_n === 1'b0 && irst_low_rclk >= IRST_ACK_GRACE) begin
                    report_error("reg_ack while irst_n holds the iclk side in reset");
                end
                if (ack_now && !access_pending) begin
                    report_error("reg_ack without a request in flight");
                end
                if (!ack_now && reg_rdata !== 32'd0) begin
                    report_error($sformatf("reg_rdata is %h outside an acknowledge", reg_rdata));
                end
            end
            ack_previous   = ack_now;
            last_rclk_tick = $realtime;
            -> rclk_tick;
        end
    end

    // ------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------

    task automatic wait_iclk(int unsigned cycles);
        repeat (cycles) @(iclk_tick);
    endtask

    task automatic wait_eclk(int unsigned cycles);
        repeat (cycles) @(eclk_tick);
    endtask

    task automatic wait_rclk(int unsigned cycles);
        repeat (cycles) @(rclk_tick);
    endtask

    // ------------------------------------------------------------------------
    // Register port driver
    // ------------------------------------------------------------------------

    // Status of an access
    localparam int ACCESS_DONE    = 0;
    localparam int ACCESS_ABORTED = 1;
    localparam int ACCESS_TIMEOUT = 2;

    // Starts at once when called on an rclk tick, else at the next tick
    task automatic register_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                                   input bit keep_request, output bit [31:0] read_data, output int status);
        int unsigned waited;
        if ($realtime != last_rclk_tick) begin
            @(rclk_tick);
        end
        reg_req        = 1'b1;
        reg_write      = write;
        reg_addr       = address;
        reg_wdata      = data;
        access_pending = 1'b1;
        waited         = 0;
        read_data      = 32'd0;
        forever begin
            @(rclk_tick);
            if (rrst_n === 1'b0) begin
                reg_req        = 1'b0;
                access_pending = 1'b0;
                status         = ACCESS_ABORTED;
                return;
            end
            if (ack_now) begin
                read_data = rdata_now;
                break;
            end
            if (irst_n === 1'b1) begin
                waited++;
            end
            if (waited > ACK_TIMEOUT) begin
                report_error($sformatf("no reg_ack within %0d rclk cycles for %s of address %h",
                                       ACK_TIMEOUT, write ? "a write" : "a read", address));
                reg_req        = 1'b0;
                access_pending = 1'b0;
                status         = ACCESS_TIMEOUT;
                @(rclk_tick);
                return;
            end
        end
        status = ACCESS_DONE;
        @(rclk_tick);
        access_pending = 1'b0;
        if (!keep_request) begin
            reg_req   = 1'b0;
            reg_write = random_word();
            reg_addr  = random_word();
            reg_wdata = random_word();
            @(rclk_tick);
        end
    endtask

    task automatic reg_write_to(bit [15:0] address, bit [31:0] data);
        bit [31:0] ignored;
        int        status;
        int        field;
        if (address <= 16'h0003) begin
            field = data[5:0];
            if (field >= 1 && field <= stage_depth && field > credit_ceiling[address[1:0]]) begin
                credit_ceiling[address[1:0]] = field;
            end
        end
        register_access(1'b1, address, data, 1'b0, ignored, status);
        if (status == ACCESS_DONE) begin
            model.write_register(address, data);
            note_limit_write(address);
        end
    endtask

    task automatic reg_read_from(bit [15:0] address, output bit [31:0] data);
        int status;
        register_access(1'b0, address, 32'd0, 1'b0, data, status);
    endtask

    task automatic reg_check(bit [15:0] address);
        bit [31:0] data;
        bit [31:0] expected;
        int        status;
        register_access(1'b0, address, random_word(), 1'b0, data, status);
        if (status != ACCESS_DONE) begin
            return;
        end
        if (model.is_count(address) && !count_exact) begin
            return;
        end
        expected = model.read_register(address);
        if (data !== expected) begin
            report_error($sformatf("register %h reads %h, expected %h", address, data, expected));
        end
    endtask

    // A lowered ingress limit lets the pipe keep what it holds
    function automatic void note_limit_write(bit [15:0] address);
        int s;
        if (address > 16'h0003) begin
            return;
        end
        s = address[1:0];
        credit_floor[s] = credits[s];
    endfunction

    function automatic bit [15:0] dest_limit_address(int s, int d);
        return ADDRESS_DEST_LIMIT + 16'(4 * s + d);
    endfunction

    function automatic bit [15:0] count_address(int s, int d);
        return ADDRESS_COUNT + 16'(4 * s + d);
    endfunction

    // rclk and iclk cycles after which their edges repeat at the same phase
    task automatic phase_period(output int unsigned rclk_cycles, output int unsigned iclk_cycles);
        int unsigned a;
        int unsigned b;
        int unsigned swap;
        a = rclk_period_ps;
        b = $rtoi(period_ns * 1000.0 + 0.5);
        while (b != 0) begin
            swap = a % b;
            a    = b;
            b    = swap;
        end
        rclk_cycles = $rtoi(period_ns * 1000.0 + 0.5) / a;
        iclk_cycles = rclk_period_ps / a;
    endtask

    // Fewest whole phase periods that hold one access. At a period that
    // divides rclk's into a few cycles, one phase period is shorter than an
    // access, so accesses spaced by it would start late.
    task automatic access_period(output int unsigned rclk_cycles, output int unsigned iclk_cycles);
        int unsigned repeats;
        phase_period(rclk_cycles, iclk_cycles);
        repeats      = (ACCESS_CYCLES + rclk_cycles - 1) / rclk_cycles;
        rclk_cycles *= repeats;
        iclk_cycles *= repeats;
    endtask

    // First start at least two rclk cycles away on the grid of one access period
    function automatic longint unsigned next_access_tick(longint unsigned grid_tick, int unsigned period_rclk);
        return grid_tick + (rclk_cycle + 2 - grid_tick + period_rclk - 1) / period_rclk * period_rclk;
    endfunction

    // Accesses started a whole phase period apart meet iclk at the same
    // phase, so each is performed the same number of iclk cycles after its
    // start and the iclk cycles between the two are known exactly.
    task automatic access_at_tick(input longint unsigned tick, input bit write, input bit [15:0] address,
                                  input bit [31:0] data, output bit [31:0] read_data, output int status);
        if (rclk_cycle > tick || (rclk_cycle == tick && $realtime != last_rclk_tick)) begin
            report_error($sformatf("register access due at rclk cycle %0d started late, at %0d", tick, rclk_cycle));
        end
        while (rclk_cycle < tick) begin
            wait_rclk(1);
        end
        register_access(write, address, data, 1'b0, read_data, status);
    endtask

    task automatic check_all_registers();
        for (int s = 0; s < 4; s++) begin
            reg_check(ADDRESS_INGRESS_LIMIT + 16'(s));
        end
        for (int i = 0; i < 16; i++) begin
            reg_check(ADDRESS_DEST_LIMIT + 16'(i));
        end
        reg_check(ADDRESS_GATE_ENABLE);
        reg_check(ADDRESS_OVERFLOW);
        for (int i = 0; i < 16; i++) begin
            reg_check(ADDRESS_COUNT + 16'(i));
        end
    endtask

    // Granted counts per pair, from COUNT, relative to a base
    task automatic read_grants(input bit [31:0] base [4][4], output int unsigned grants [4][4]);
        bit [31:0] data;
        for (int s = 0; s < 4; s++) begin
            for (int d = 0; d < 4; d++) begin
                reg_read_from(count_address(s, d), data);
                grants[s][d] = data - base[s][d];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Traffic control
    // ------------------------------------------------------------------------

    task automatic set_source(int s, bit enable, int unsigned budget, int unsigned percent, bit [3:0] mask);
        source_enable[s]    = enable;
        source_budget[s]    = budget;
        source_percent[s]   = percent;
        source_dest_mask[s] = mask;
    endtask

    task automatic set_all_sources(bit enable, int unsigned budget, int unsigned percent, bit [3:0] mask);
        for (int s = 0; s < 4; s++) begin
            set_source(s, enable, budget, percent, mask);
        end
    endtask

    task automatic stop_sources();
        for (int s = 0; s < 4; s++) begin
            source_budget[s] = 0;
        end
    endtask

    task automatic set_ready(int d, ready_mode_t mode, int unsigned percent);
        ready_mode[d]    = mode;
        ready_percent[d] = percent;
    endtask

    task automatic set_all_ready(ready_mode_t mode, int unsigned percent);
        for (int d = 0; d < 4; d++) begin
            set_ready(d, mode, percent);
        end
    endtask

    task automatic set_random_ready_pattern(int d);
        case (random_below(5))
            0: set_ready(d, READY_HIGH, 100);
            1: set_ready(d, READY_RANDOM, random_range(5, 95));
            2: begin
                set_ready(d, READY_BURST, 0);
                burst_high[d] = random_range(1, 20);
                burst_low[d]  = random_range(1, 60);
            end
            3: begin
                set_ready(d, READY_BURST, 0);
                burst_high[d] = random_range(50, 150);
                burst_low[d]  = random_range(150, 400);
            end
            default: set_ready(d, READY_RANDOM, 50);
        endcase
    endtask

    function automatic bit sources_busy();
        for (int s = 0; s < 4; s++) begin
            if (source_enable[s] && source_budget[s] > 0) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic wait_sources_idle();
        int unsigned waited;
        waited = 0;
        while (sources_busy() && waited < 20000) begin
            wait_iclk(1);
            waited++;
        end
        if (sources_busy()) begin
            report_error("sources blocked for 20000 cycles");
            stop_sources();
        end
    endtask

    // Returns at the tick of the cycle that carries the next vector
    task automatic wait_first_send();
        int unsigned mark;
        int unsigned waited;
        mark   = sent_total[0] + sent_total[1] + sent_total[2] + sent_total[3];
        waited = 0;
        do begin
            wait_iclk(1);
            waited++;
        end while (sent_total[0] + sent_total[1] + sent_total[2] + sent_total[3] == mark && waited < 200);
        if (waited >= 200) begin
            report_error("no vector sent within 200 cycles");
        end
    endtask

    // Every required vector out, ready high; anything still missing is lost
    task automatic drain(int unsigned timeout_cycles);
        int unsigned waited;
        set_all_ready(READY_HIGH, 100);
        waited = 0;
        while ((sources_busy() || model.outstanding_required() > 0) && waited < timeout_cycles) begin
            wait_iclk(1);
            waited++;
        end
        wait_iclk(40);
        model.retire_droppable();
        if (model.outstanding_total() > 0) begin
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    if (model.outstanding(s, d) > 0) begin
                        report_error($sformatf("%0d vectors from source %0d to destination %0d never delivered (first serial %0d)",
                                               model.outstanding(s, d), s, d, model.expected[s][d][0].serial));
                    end
                end
            end
            model.flush_streams();
        end
        if (sources_busy()) begin
            report_error("sources still blocked at the end of a drain");
            stop_sources();
        end
    endtask

    // At rest, each pipe holds exactly what its ingress limit allows
    task automatic check_credits_at_rest();
        int unsigned expected;
        for (int s = 0; s < 4; s++) begin
            if (!credit_tracking[s]) begin
                continue;
            end
            expected = model.ingress_limit[s];
            if (credit_floor[s] > expected) begin
                expected = credit_floor[s];
            end
            if (credits[s] != expected) begin
                report_error($sformatf("source %0d holds %0d credits at rest, expected %0d",
                                       s, credits[s], expected));
            end
            credit_floor[s]   = 0;
            credit_ceiling[s] = credits[s] > model.ingress_limit[s] ? credits[s] : model.ingress_limit[s];
        end
    endtask

    task automatic check_at_rest();
        wait_iclk(20);
        check_credits_at_rest();
        check_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic irst_released();
        model.flush_streams();
        model.reset_registers();
        count_exact = 1'b1;
        for (int s = 0; s < 4; s++) begin
            credit_ceiling[s]  = stage_depth;
            credit_floor[s]    = 0;
            credit_tracking[s] = 1'b1;
            source_misbehave[s] = 1'b0;
        end
    endtask

    // Each pin held for its own length; returns at the tick after the last release
    task automatic pulse_resets(bit do_irst, bit do_erst, bit do_rrst,
                                int unsigned irst_cycles, int unsigned erst_cycles, int unsigned rrst_cycles);
        fork
            if (do_irst) begin
                irst_n = 1'b0;
                model.mark_all_droppable();
                repeat (irst_cycles) @(iclk_tick);
                set_all_ready(READY_HIGH, 100);
                irst_garbage = 1'b0;
                irst_n = 1'b1;
                irst_released();
            end
            if (do_erst) begin
                erst_n = 1'b0;
                fork
                    begin
                        repeat (RESET_GRACE - 1) @(iclk_tick);
                        model.mark_all_droppable();
                    end
                join_none
                repeat (erst_cycles) @(eclk_tick);
                set_all_ready(READY_HIGH, 100);
                erst_n = 1'b1;
            end
            if (do_rrst) begin
                rrst_n = 1'b0;
                repeat (rrst_cycles) @(rclk_tick);
                rrst_n = 1'b1;
            end
        join
        if (RESET_GRACE - 1 > erst_cycles) begin
            wait_iclk(RESET_GRACE);
        end
    endtask

    task automatic initial_reset();
        irst_n    = 1'b0;
        erst_n    = 1'b0;
        rrst_n    = 1'b0;
        in_valid  = 4'h0;
        out_ready = 4'h0;
        reg_req   = 1'b0;
        reg_write = 1'b0;
        reg_addr  = 16'h0;
        reg_wdata = 32'h0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 16'h0;
        for (int s = 0; s < 4; s++) begin
            in_vector[s] = 54'd0;
            in_dest[s]   = 2'd0;
        end
        monitor_active = 1'b0;
        wait_iclk(24);
        monitor_active = 1'b1;
        wait_iclk(16 + random_below(8));
        set_all_ready(READY_HIGH, 100);
        case (random_below(3))
            0: begin
                rrst_n = 1'b1;
                erst_n = 1'b1;
                irst_n = 1'b1;
            end
            1: begin
                irst_n = 1'b1;
                wait_iclk(3);
                erst_n = 1'b1;
                rrst_n = 1'b1;
            end
            default: begin
                erst_n = 1'b1;
                rrst_n = 1'b1;
                wait_iclk(2);
                irst_n = 1'b1;
            end
        endcase
    endtask

    // The ingress limit's reset value is the stager depth
    task automatic learn_stage_depth();
        bit [31:0] data;
        wait_rclk(1);
        reg_read_from(ADDRESS_INGRESS_LIMIT, data);
        stage_depth = data;
        if (stage_depth < STAGE_DEPTH_MINIMUM || stage_depth > STAGE_DEPTH_MAXIMUM) begin
            report_error($sformatf("ingress limit resets to %0d, outside the stager depth range", stage_depth));
            stage_depth = STAGE_DEPTH_MINIMUM;
        end
        model = new(stage_depth);
        irst_released();
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    // Sustained uniform workload and its throughput figure
    task automatic test_workload();
        int unsigned per_kilocycle;
        realtime     window_start;
        set_all_ready(READY_HIGH, 100);
        set_all_sources(1'b1, 32'hFFFF_FFFF, 100, 4'hF);
        wait_iclk(300);
        @(eclk_tick);
        window_transfers = 0;
        window_cycles    = 0;
        window_start     = $realtime;
        window_open      = 1'b1;
        while (window_cycles < 2000) begin
            wait_eclk(1);
        end
        window_open = 1'b0;
        $display("WINDOW workload %0.3f ns to %0.3f ns", window_start, $realtime);
        per_kilocycle = window_transfers * 1000 / window_cycles;
        stop_sources();
        drain(4000);
        check_at_rest();
        $display("FIGURE vectors_per_kilocycle %0d", per_kilocycle);
        if (per_kilocycle < THROUGHPUT_GOAL) begin
            report_error($sformatf("sustained workload gives %0d vectors per kilocycle, below %0d",
                                   per_kilocycle, THROUGHPUT_GOAL));
        end
    endtask

    // Isolated vectors over every pair
    task automatic test_latency();
        int order [16];
        int unsigned waited;
        set_all_ready(READY_HIGH, 100);
        measure_latency = 1'b1;
        latency_maximum = 0;
        latency_samples = 0;
        for (int round = 0; round < 3; round++) begin
            for (int i = 0; i < 16; i++) begin
                order[i] = i;
            end
            for (int i = 15; i > 0; i--) begin
                int j;
                int swap;
                j        = random_below(i + 1);
                swap     = order[i];
                order[i] = order[j];
                order[j] = swap;
            end
            for (int i = 0; i < 16; i++) begin
                int s;
                int d;
                s = order[i] / 4;
                d = order[i] % 4;
                set_source(s, 1'b1, 1, 100, 4'(1 << d));
                waited = 0;
                while ((source_budget[s] > 0 || model.outstanding(s, d) > 0) && waited < 40) begin
                    wait_iclk(1);
                    waited++;
                end
                if (waited >= 40) begin
                    report_error($sformatf("isolated vector from source %0d to destination %0d not delivered in 40 cycles", s, d));
                end
                wait_iclk(random_range(12, 60));
            end
        end
        measure_latency = 1'b0;
        drain(200);
        if (latency_samples != 48) begin
            report_error($sformatf("latency measured on %0d vectors, expected 48", latency_samples));
        end
        $display("FIGURE uncontended_latency_cycles %0d", latency_maximum);
        check_at_rest();
    endtask

    // Order across both banks and sequence wrap
    task automatic test_order();
        int unsigned least;
        int          hot;
        set_all_ready(READY_HIGH, 100);
        for (int s = 0; s < 4; s++) begin
            set_source(s, 1'b1, 32'hFFFF_FFFF, random_range(70, 100), 4'hF);
        end
        least = 0;
        while (least < 300) begin
            wait_iclk(50);
            least = 32'hFFFF_FFFF;
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    if (model.accepted[s][d] < least) begin
                        least = model.accepted[s][d];
                    end
                end
            end
        end
        stop_sources();
        drain(3000);

        // Every source into one destination, served in turn
        hot = random_below(4);
        for (int pass = 0; pass < 4; pass++) begin
            int unsigned budget;
            int unsigned share [4];
            budget = pass == 0 ? 270 : 120;
            delivered_sources[hot].delete();
            record_deliveries = 1'b1;
            set_all_sources(1'b1, budget, 100, 4'(1 << hot));
            if (pass == 1) begin
                set_ready(hot, READY_RANDOM, 80);
            end

            // A busy destination with ready high moves a vector each cycle
            if (pass == 0) begin
                wait_eclk(100);
                window_transfers = 0;
                window_cycles    = 0;
                window_open      = 1'b1;
                while (window_cycles < 400) begin
                    wait_eclk(1);
                end
                window_open = 1'b0;
                if (window_transfers < 396) begin
                    report_error($sformatf("destination %0d moved %0d vectors in 400 cycles with ready high",
                                           hot, window_transfers));
                end
            end
            wait_sources_idle();
            drain(3000);
            record_deliveries = 1'b0;
            for (int s = 0; s < 4; s++) begin
                share[s] = 0;
            end
            for (int i = 0; i < 2 * budget && i < delivered_sources[hot].size(); i++) begin
                share[delivered_sources[hot][i]]++;
            end
            for (int s = 0; s < 4; s++) begin
                if (share[s] * 100 < 2 * budget * 15) begin
                    report_error($sformatf("source %0d got %0d of the first %0d vectors into contended destination %0d",
                                           s, share[s], 2 * budget, hot));
                end

                // Round-robin gives four busy heads a quarter each
                if (share[s] * 100 < 2 * budget * 20 || share[s] * 100 > 2 * budget * 30) begin
                    report_error($sformatf("source %0d got %0d of the first %0d vectors into destination %0d, not a round-robin quarter",
                                           s, share[s], 2 * budget, hot));
                end
            end
            hot = (hot + 1) % 4;
        end

        // Three busy heads share one destination evenly
        for (int d = 0; d < 4; d++) begin
            int          idle_source;
            int unsigned share [4];
            idle_source = 1 + random_below(3);
            delivered_sources[d].delete();
            record_deliveries = 1'b1;
            for (int s = 0; s < 4; s++) begin
                if (s != idle_source) begin
                    set_source(s, 1'b1, 120, 100, 4'(1 << d));
                end
            end
            wait_sources_idle();
            drain(3000);
            record_deliveries = 1'b0;
            for (int s = 0; s < 4; s++) begin
                share[s] = 0;
            end
            for (int i = 0; i < 180 && i < delivered_sources[d].size(); i++) begin
                share[delivered_sources[d][i]]++;
            end
            for (int s = 0; s < 4; s++) begin
                if (s != idle_source && (share[s] < 50 || share[s] > 70)) begin
                    report_error($sformatf("source %0d got %0d of the first 180 vectors from three sources into destination %0d",
                                           s, share[s], d));
                end
            end
        end

        // One source streams into a destination and a second cuts in. The
        // streaming source's words then alternate banks behind the other
        // source's, and a word can land in its bank in the cycle in which
        // the head before it is picked.
        set_all_ready(READY_HIGH, 100);
        for (int trial = 0; trial < 192; trial++) begin
            int d;
            int stream;
            int cutter;
            d      = trial % 4;
            stream = random_below(4);
            cutter = (stream + 1 + random_below(3)) % 4;
            set_source(stream, 1'b1, 40, 100, 4'(1 << d));
            wait_iclk(2 + (trial / 4) % 12);
            set_source(cutter, 1'b1, random_range(3, 6), random_range(10, 20), 4'(1 << d));
            wait_sources_idle();
            drain(1000);
        end

        // Fixed permutations
        for (int shift = 1; shift < 4; shift++) begin
            for (int s = 0; s < 4; s++) begin
                set_source(s, 1'b1, 80, 100, 4'(1 << ((s + shift) % 4)));
            end
            wait_sources_idle();
            drain(2000);
        end
        check_at_rest();
    endtask

    // Random back-pressure, gating on and off
    task automatic test_backpressure();
        for (int epoch = 0; epoch < 8; epoch++) begin
            for (int d = 0; d < 4; d++) begin
                set_random_ready_pattern(d);
            end
            for (int s = 0; s < 4; s++) begin
                bit [3:0] mask;
                mask = random_below(15) + 1;
                set_source(s, 1'b1, 32'hFFFF_FFFF, random_range(20, 100), random_percent(50) ? 4'hF : mask);
            end
            if (epoch == 4) begin
                wait_rclk(1);
                reg_write_to(ADDRESS_GATE_ENABLE, 32'h0);
            end
            if (epoch == 6) begin
                wait_rclk(1);
                reg_write_to(ADDRESS_GATE_ENABLE, 32'h0000_0015);
            end
            wait_iclk(400);
        end
        stop_sources();
        drain(4000);
        wait_rclk(1);
        reg_write_to(ADDRESS_GATE_ENABLE, 32'h1F);
        check_at_rest();
    endtask

    // Fill with every output stalled and check the credit and bank bounds
    task automatic fill_and_check(output int unsigned grants [4][4]);
        bit [31:0]   base [4][4];
        int unsigned sent_before [4];
        int unsigned granted_from [4];
        int unsigned per_dest [4];
        int unsigned held;
        int          head_dest;

        for (int s = 0; s < 4; s++) begin
            for (int d = 0; d < 4; d++) begin
                base[s][d] = model.count[s][d];
            end
            sent_before[s] = sent_total[s];
            recorded_dests[s].delete();
        end
        record_dests = 1'b1;
        set_all_ready(READY_LOW, 0);
        set_all_sources(1'b1, 32'hFFFF_FFFF, 100, 4'hF);
        wait_iclk(700);
        stop_sources();
        record_dests = 1'b0;
        wait_iclk(60);
        wait_rclk(1);
        read_grants(base, grants);

        for (int d = 0; d < 4; d++) begin
            per_dest[d] = 0;
        end
        for (int s = 0; s < 4; s++) begin
            granted_from[s] = 0;
            for (int d = 0; d < 4; d++) begin
                granted_from[s] += grants[s][d];
                per_dest[d]     += grants[s][d];
                if (grants[s][d] > model.dest_limit[s][d] + SKID_DEPTH) begin
                    report_error($sformatf("source %0d has %0d granted to stalled destination %0d, limit %0d",
                                           s, grants[s][d], d, model.dest_limit[s][d]));
                end
            end
        end
        // Only the skid buffer's picked vectors may stand beyond a limit
        for (int d = 0; d < 4; d++) begin
            int unsigned beyond;
            beyond = 0;
            for (int s = 0; s < 4; s++) begin
                if (grants[s][d] > model.dest_limit[s][d]) begin
                    beyond += grants[s][d] - model.dest_limit[s][d];
                end
            end
            if (beyond > SKID_DEPTH) begin
                report_error($sformatf("stalled destination %0d holds %0d vectors beyond the limits of their sources", d, beyond));
            end
            if (per_dest[d] > 2 * (BANK_WORDS + PREFETCH_DEPTH) + SKID_DEPTH) begin
                report_error($sformatf("stalled destination %0d took %0d vectors, more than its banks hold", d, per_dest[d]));
            end
        end

        // Each stager waits only for a spent credit or two full banks
        for (int s = 0; s < 4; s++) begin
            held = sent_total[s] - sent_before[s] - granted_from[s];
            if (credit_tracking[s] && credits[s] + held != model.ingress_limit[s]) begin
                report_error($sformatf("source %0d: %0d credits held plus %0d vectors staged, ingress limit %0d",
                                       s, credits[s], held, model.ingress_limit[s]));
            end
            if (held == 0) begin
                continue;
            end
            if (granted_from[s] >= recorded_dests[s].size()) begin
                report_error($sformatf("source %0d granted %0d of %0d vectors sent", s, granted_from[s],
                                       recorded_dests[s].size()));
                continue;
            end
            head_dest = recorded_dests[s][granted_from[s]];
            if (grants[s][head_dest] < model.dest_limit[s][head_dest] && per_dest[head_dest] < 2 * BANK_WORDS) begin
                report_error($sformatf("source %0d stalls on destination %0d with %0d of %0d credits used and %0d words queued",
                                       s, head_dest, grants[s][head_dest], model.dest_limit[s][head_dest],
                                       per_dest[head_dest]));
            end
        end
    endtask

    // Limits at their bounds, changed in traffic, and overflow
    task automatic test_limits();
        int unsigned grants [4][4];
        int unsigned choices [8] = '{1, 2, 3, 17, 64, 100, 255, 256};
        bit [31:0]   data;
        int          s;
        int          d;
        bit [31:0]   base;
        int unsigned granted;

        // Destination limits at their bounds
        for (int trial = 0; trial < 3; trial++) begin
            wait_rclk(1);
            for (int i = 0; i < 16; i++) begin
                reg_write_to(ADDRESS_DEST_LIMIT + 16'(i), choices[random_below(8)]);
            end
            fill_and_check(grants);
            drain(4000);
        end

        // Ingress limits at their bounds
        for (int trial = 0; trial < 3; trial++) begin
            wait_rclk(1);
            for (int i = 0; i < 4; i++) begin
                int unsigned limit;
                case (random_below(4))
                    0:       limit = 1;
                    1:       limit = stage_depth;
                    2:       limit = stage_depth - 1;
                    default: limit = random_range(2, stage_depth);
                endcase
                reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(i), limit);
            end
            for (int i = 0; i < 16; i++) begin
                reg_write_to(ADDRESS_DEST_LIMIT + 16'(i), random_range(1, 256));
            end
            for (int s2 = 0; s2 < 4; s2++) begin
                set_source(s2, 1'b1, 120, random_range(50, 100), 4'hF);
            end
            for (int d2 = 0; d2 < 4; d2++) begin
                set_random_ready_pattern(d2);
            end
            wait_sources_idle();
            drain(6000);
            check_credits_at_rest();
        end

        // Limits changed under traffic
        for (int s2 = 0; s2 < 4; s2++) begin
            set_source(s2, 1'b1, 32'hFFFF_FFFF, random_range(40, 100), 4'hF);
        end
        for (int step = 0; step < 12; step++) begin
            for (int d2 = 0; d2 < 4; d2++) begin
                set_random_ready_pattern(d2);
            end
            wait_rclk(1);
            if (random_percent(50)) begin
                reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(random_below(4)), random_range(1, stage_depth));
            end
            reg_write_to(ADDRESS_DEST_LIMIT + 16'(random_below(16)), random_percent(30) ? 1 : random_range(1, 256));
            reg_write_to(ADDRESS_DEST_LIMIT + 16'(random_below(16)), random_percent(30) ? 256 : random_range(1, 256));
            wait_iclk(random_range(50, 200));
        end
        stop_sources();
        drain(8000);
        check_credits_at_rest();

        // Back to the defaults, then limits written out of range
        wait_rclk(1);
        for (int i = 0; i < 4; i++) begin
            reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(i), stage_depth);
        end
        for (int i = 0; i < 16; i++) begin
            reg_write_to(ADDRESS_DEST_LIMIT + 16'(i), DEST_LIMIT_RESET);
        end
        reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(random_below(4)), 0);
        reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(random_below(4)), stage_depth + 1);
        reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(random_below(4)), 63);
        reg_write_to(ADDRESS_DEST_LIMIT + 16'(random_below(16)), 0);
        reg_write_to(ADDRESS_DEST_LIMIT + 16'(random_below(16)), 257);
        reg_write_to(ADDRESS_DEST_LIMIT + 16'(random_below(16)), 511);
        check_at_rest();

        // A lone source into each stalled destination is granted exactly its
        // limit plus the two vectors picked into the output register and the
        // skid buffer, so the last grants before the limit run back to back
        for (int trial = 0; trial < 8; trial++) begin
            bit [31:0]   lone_base [4][4];
            int unsigned limit [4];
            for (int s2 = 0; s2 < 4; s2++) begin
                for (int d2 = 0; d2 < 4; d2++) begin
                    lone_base[s2][d2] = model.count[s2][d2];
                end
            end
            wait_rclk(1);
            for (int s2 = 0; s2 < 4; s2++) begin
                limit[s2] = trial < 4 ? DEST_LIMIT_MAXIMUM : random_range(1, DEST_LIMIT_MAXIMUM - 1);
                reg_write_to(dest_limit_address(s2, (s2 + trial) % 4), limit[s2]);
            end
            set_all_ready(READY_LOW, 0);
            for (int s2 = 0; s2 < 4; s2++) begin
                set_source(s2, 1'b1, limit[s2] + SKID_DEPTH + 8, 100, 4'(1 << ((s2 + trial) % 4)));
            end
            wait_iclk(DEST_LIMIT_MAXIMUM + 150);
            wait_rclk(1);
            read_grants(lone_base, grants);
            for (int s2 = 0; s2 < 4; s2++) begin
                d = (s2 + trial) % 4;
                if (grants[s2][d] != limit[s2] + SKID_DEPTH) begin
                    report_error($sformatf("source %0d alone has %0d granted to stalled destination %0d at limit %0d, expected %0d",
                                           s2, grants[s2][d], d, limit[s2], limit[s2] + SKID_DEPTH));
                end
            end
            drain(4000);
            wait_rclk(1);
            for (int s2 = 0; s2 < 4; s2++) begin
                reg_write_to(dest_limit_address(s2, (s2 + trial) % 4), DEST_LIMIT_RESET);
            end
        end
        check_at_rest();

        // Overflow: a stager held full by a limit of one
        s = random_below(4);
        d = random_below(4);
        base = model.count[s][d];
        wait_rclk(1);
        reg_write_to(dest_limit_address(s, d), 1);
        set_ready(d, READY_LOW, 0);
        set_source(s, 1'b1, stage_depth, 100, 4'(1 << d));
        wait_iclk(200);
        wait_rclk(1);
        reg_read_from(count_address(s, d), data);
        granted = data - base;
        if (granted < 1 || granted > 1 + SKID_DEPTH) begin
            report_error($sformatf("limit 1 with a stalled output granted %0d vectors from source %0d", granted, s));
        end
        if (credits[s] != granted) begin
            report_error($sformatf("source %0d got %0d credits back for %0d vectors granted", s, credits[s], granted));
        end
        reg_check(ADDRESS_OVERFLOW);

        // Up to capacity and three beyond
        stager_room[s]      = granted;
        source_misbehave[s] = 1'b1;
        credit_tracking[s]  = 1'b0;
        set_source(s, 1'b1, granted + 3, 100, 4'(1 << d));
        wait_sources_idle();
        wait_iclk(20);
        wait_rclk(1);
        reg_check(ADDRESS_OVERFLOW);
        reg_write_to(ADDRESS_OVERFLOW, 4'hF & ~(4'(1 << s)));
        reg_check(ADDRESS_OVERFLOW);
        reg_write_to(ADDRESS_OVERFLOW, 4'(1 << s));
        reg_check(ADDRESS_OVERFLOW);

        // Drops go on while the bit is cleared
        stager_room[s] = 0;
        set_source(s, 1'b1, 400, 100, 4'(1 << d));
        wait_iclk(30);
        wait_rclk(1);
        reg_write_to(ADDRESS_OVERFLOW, 4'(1 << s));
        model.overflow[s] = 1'b1;
        reg_check(ADDRESS_OVERFLOW);
        wait_sources_idle();
        wait_iclk(10);
        wait_rclk(1);
        reg_check(ADDRESS_OVERFLOW);
        reg_write_to(ADDRESS_OVERFLOW, 32'hFFFF_FFFF);
        reg_check(ADDRESS_OVERFLOW);
        source_misbehave[s] = 1'b0;

        // Release; the accepted ones arrive and the dropped ones never do
        reg_write_to(dest_limit_address(s, d), 256);
        drain(2000);
        wait_iclk(20);
        for (int i = 0; i < 4; i++) begin
            reg_check(ADDRESS_COUNT + 16'(4 * s + i));
        end

        // The pipe's credit count is lost after misbehaving, so start again
        pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM, 0, 0);
        set_all_sources(1'b1, 60, 100, 4'hF);
        wait_sources_idle();
        drain(2000);
        test_overflow_clear_exact();
        check_at_rest();
    endtask

    // Single drops swept across a read and, whole access periods later,
    // across a clear. A read shows a drop of an earlier cycle, and a clear
    // leaves set the bit of a drop in its own cycle or later, so each drop
    // shows in exactly one of the two.
    task automatic test_overflow_clear_exact();
        int unsigned     period_rclk;
        int unsigned     period_iclk;
        longint unsigned start_tick;
        longint unsigned tick;
        bit [31:0]       data;
        bit [31:0]       after_clear;
        int              status;
        int              d;
        int unsigned     offset [4];
        bit              seen_by_read [16];
        bit              kept_by_clear [16];
        bit              any_seen;
        bit              any_unseen;

        access_period(period_rclk, period_iclk);
        if (period_rclk > 4000) begin
            report_error($sformatf("rclk and iclk meet at one phase only every %0d rclk cycles", period_rclk));
            return;
        end

        // Every stager full on credits behind a stalled destination
        d = random_below(4);
        wait_rclk(1);
        for (int s = 0; s < 4; s++) begin
            reg_write_to(dest_limit_address(s, d), 1);
        end
        set_ready(d, READY_LOW, 0);
        set_all_sources(1'b1, stage_depth, 100, 4'(1 << d));
        wait_sources_idle();
        wait_iclk(60);
        for (int s = 0; s < 4; s++) begin
            set_source(s, 1'b1, credits[s], 100, 4'(1 << d));
        end
        wait_sources_idle();
        wait_iclk(60);
        for (int s = 0; s < 4; s++) begin
            source_misbehave[s] = 1'b1;
            stager_room[s]      = 0;
        end

        // Source s drops one vector offset[s] iclk cycles after each aligned start
        wait_rclk(1);
        reg_write_to(ADDRESS_OVERFLOW, 32'hF);
        start_tick = rclk_cycle + 2;
        for (int trial = 0; trial < 4; trial++) begin
            for (int s = 0; s < 4; s++) begin
                offset[s] = 1 + 4 * trial + s;
            end

            if (trial > 0) begin
                reg_write_to(ADDRESS_OVERFLOW, 32'hF);
            end
            tick = next_access_tick(start_tick, period_rclk);
            fork
                access_at_tick(tick, 1'b0, ADDRESS_OVERFLOW, 32'd0, data, status);
                schedule_drops(tick, d, offset);
            join
            wait_iclk(30);

            tick = next_access_tick(start_tick, period_rclk);
            fork
                access_at_tick(tick, 1'b1, ADDRESS_OVERFLOW, 32'hF, after_clear, status);
                schedule_drops(tick, d, offset);
            join
            wait_iclk(30);
            wait_rclk(1);
            reg_read_from(ADDRESS_OVERFLOW, after_clear);
            model.overflow = after_clear[3:0];

            for (int s = 0; s < 4; s++) begin
                seen_by_read[offset[s] - 1]  = data[s];
                kept_by_clear[offset[s] - 1] = after_clear[s];
            end
        end

        any_seen   = 1'b0;
        any_unseen = 1'b0;
        for (int k = 0; k < 16; k++) begin
            any_seen   |= seen_by_read[k];
            any_unseen |= !seen_by_read[k];
            if (seen_by_read[k] == kept_by_clear[k]) begin
                report_error($sformatf("drop %0d iclk cycles into an access: read shows %0d, clear leaves %0d",
                                       k + 1, seen_by_read[k], kept_by_clear[k]));
            end
        end
        if (!any_seen || !any_unseen) begin
            report_error("overflow sweep did not reach the cycle of the access");
        end

        // Release
        for (int s = 0; s < 4; s++) begin
            source_misbehave[s] = 1'b0;
        end
        wait_rclk(1);
        for (int s = 0; s < 4; s++) begin
            reg_write_to(dest_limit_address(s, d), DEST_LIMIT_RESET);
        end
        reg_write_to(ADDRESS_OVERFLOW, 32'hF);
        drain(2000);
    endtask

    // One vector from each source at its offset after an rclk cycle
    task automatic schedule_drops(longint unsigned tick, int d, int unsigned offset [4]);
        int unsigned elapsed;
        while (rclk_cycle < tick) begin
            wait_rclk(1);
        end
        elapsed = 0;
        for (int s = 0; s < 4; s++) begin
            while (elapsed + 1 < offset[s]) begin
                wait_iclk(1);
                elapsed++;
            end
            set_source(s, 1'b1, 1, 100, 4'(1 << d));
        end
    endtask

    // Register map, handshake and the resets that meet an access
    task automatic test_registers();
        bit [31:0] data;
        bit [31:0] written;
        bit [15:0] address;
        int        status;
        bit [15:0] unmapped [10] = '{16'h0004, 16'h000F, 16'h0022, 16'h002F, 16'h0040,
                                     16'h0100, 16'h1000, 16'h1021, 16'h8030, 16'hFFFF};

        // Reset values
        wait_rclk(1);
        check_all_registers();

        // Each register written and read, with junk in the unlisted bits
        for (int i = 0; i < 4; i++) begin
            reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(i), (random_word() & 32'hFFFF_FFC0) | random_range(1, stage_depth));
        end
        for (int i = 0; i < 16; i++) begin
            reg_write_to(ADDRESS_DEST_LIMIT + 16'(i), (random_word() & 32'hFFFF_FE00) | random_range(1, 256));
        end
        reg_write_to(ADDRESS_DEST_LIMIT + 16'(random_below(16)), 32'h0000_0100);
        reg_write_to(ADDRESS_GATE_ENABLE, random_word());
        for (int i = 0; i < 16; i++) begin
            reg_write_to(ADDRESS_COUNT + 16'(i), random_word());
        end
        check_all_registers();

        // Values out of range are ignored
        for (int i = 0; i < 4; i++) begin
            reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(i), i == 0 ? 0 : (i == 1 ? stage_depth + 1 : (i == 2 ? 63 : 32'hFFFF_FFC0)));
        end
        for (int i = 0; i < 16; i++) begin
            reg_write_to(ADDRESS_DEST_LIMIT + 16'(i), i % 3 == 0 ? 0 : (i % 3 == 1 ? 257 : 511));
        end
        reg_write_to(ADDRESS_OVERFLOW, random_word());
        check_all_registers();

        // Unmapped addresses read zero and change nothing
        for (int i = 0; i < 10; i++) begin
            reg_write_to(unmapped[i], random_word());
            reg_check(unmapped[i]);
        end
        address = 16'h0040 + 16'(random_below(16'hFFC0));
        reg_write_to(address, random_word());
        reg_check(address);
        check_all_registers();

        // Accesses back to back with the request held high
        for (int i = 0; i < 6; i++) begin
            bit [15:0] target;
            target = ADDRESS_DEST_LIMIT + 16'(random_below(16));
            written = random_range(1, 256);
            register_access(1'b1, target, written, 1'b1, data, status);
            if (status == ACCESS_DONE) begin
                model.write_register(target, written);
            end
            register_access(1'b0, target, 32'd0, i < 5, data, status);
            if (status == ACCESS_DONE && data !== model.read_register(target)) begin
                report_error($sformatf("back-to-back read of %h gives %h, expected %h", target, data,
                                       model.read_register(target)));
            end
        end
        wait_rclk(2);

        // Counters count each vector; a write wins over an increment
        for (int i = 0; i < 16; i++) begin
            reg_write_to(ADDRESS_COUNT + 16'(i), 0);
        end
        for (int i = 0; i < 4; i++) begin
            reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(i), stage_depth);
        end
        for (int i = 0; i < 16; i++) begin
            reg_write_to(ADDRESS_DEST_LIMIT + 16'(i), 64);
        end
        set_all_sources(1'b1, 200, 100, 4'hF);
        wait_sources_idle();
        drain(2000);
        check_at_rest();
        test_count_write_race();
        test_count_write_exact();
        reg_write_to(count_address(1, 3), 32'hFFFF_FFFE);
        set_source(1, 1'b1, 5, 100, 4'b1000);
        wait_sources_idle();
        drain(400);
        reg_check(count_address(1, 3));

        test_rrst_in_access();
        test_irst_in_access();
        wait_rclk(1);
        check_at_rest();
    endtask

    task automatic test_count_write_race();
        bit [31:0]   written;
        bit [31:0]   data;
        int unsigned at_request;
        int unsigned after_ack;
        int unsigned upper;
        int          status;
        int          s;
        int          d;
        for (int trial = 0; trial < 4; trial++) begin
            s = random_below(4);
            d = random_below(4);
            set_source(s, 1'b1, 32'hFFFF_FFFF, 100, 4'(1 << d));
            wait_iclk(random_range(30, 60));
            wait_rclk(1);
            written    = {1'b1, 31'(random_word())};
            at_request = model.accepted[s][d] - model.delivered[s][d] - model.lost[s][d];
            upper      = model.accepted[s][d];
            register_access(1'b1, count_address(s, d), written, 1'b0, data, status);
            after_ack  = model.accepted[s][d];
            wait_iclk(random_range(10, 40));
            stop_sources();
            drain(1000);
            wait_iclk(10);
            wait_rclk(1);
            reg_read_from(count_address(s, d), data);
            if (data - written < model.accepted[s][d] - after_ack ||
                data - written > model.accepted[s][d] - upper + at_request) begin
                report_error($sformatf("counter %0d-%0d written %h in traffic reads %h: %0d to %0d vectors expected after the write",
                                       s, d, written, data, model.accepted[s][d] - after_ack,
                                       model.accepted[s][d] - upper + at_request));
            end
            model.count[s][d] = data;
        end
    endtask

    // A counter write meets an increment in every cycle of a steady stream.
    // A read one access period later is performed exactly that many iclk
    // cycles after the write, and returns the written value plus the
    // increments of the cycles between the two.
    task automatic test_count_write_exact();
        int unsigned     period_rclk;
        int unsigned     period_iclk;
        longint unsigned start_tick;
        int unsigned     sent_start;
        longint unsigned cycle_start;
        bit [31:0]       written;
        bit [31:0]       data;
        int              status;
        int              s;
        int              d;
        access_period(period_rclk, period_iclk);
        if (period_rclk > 4000) begin
            report_error($sformatf("rclk and iclk meet at one phase only every %0d rclk cycles", period_rclk));
            return;
        end
        for (int trial = 0; trial < 2; trial++) begin
            s = random_below(4);
            d = random_below(4);
            set_ready(d, READY_HIGH, 100);
            set_source(s, 1'b1, 32'hFFFF_FFFF, 100, 4'(1 << d));
            wait_iclk(100);
            wait_rclk(1);
            sent_start  = sent_total[s];
            cycle_start = iclk_cycle;
            start_tick  = rclk_cycle;
            written     = random_word();
            access_at_tick(start_tick, 1'b1, count_address(s, d), written, data, status);
            access_at_tick(start_tick + period_rclk, 1'b0, count_address(s, d), 32'd0, data, status);
            if (sent_total[s] - sent_start != iclk_cycle - cycle_start) begin
                report_error($sformatf("source %0d sent %0d vectors in %0d cycles alone to destination %0d",
                                       s, sent_total[s] - sent_start, iclk_cycle - cycle_start, d));
            end
            if (status == ACCESS_DONE && data !== written + period_iclk - 1) begin
                report_error($sformatf("counter %0d-%0d written %h under one increment a cycle reads %h %0d iclk cycles later, expected %h",
                                       s, d, written, data, period_iclk, written + period_iclk - 1));
            end
            stop_sources();
            drain(1000);
            wait_iclk(10);
            wait_rclk(1);
            reg_read_from(count_address(s, d), data);
            model.count[s][d] = data;
        end
    endtask

    // rrst_n cuts an access; the next access in its first cycle works
    task automatic test_rrst_in_access();
        bit [31:0] data;
        bit [31:0] previous_value;
        bit [31:0] written;
        bit [15:0] target;
        bit [15:0] other;
        int        status;
        set_all_sources(1'b1, 32'hFFFF_FFFF, 40, 4'hF);
        for (int offset = 0; offset < 8; offset++) begin
            target  = ADDRESS_DEST_LIMIT + 16'(random_below(16));
            other   = ADDRESS_DEST_LIMIT + 16'((target[3:0] + 1 + random_below(15)) % 16);
            previous_value = model.read_register(target);
            written = (previous_value % 256) + 1;
            wait_rclk(1);
            fork
                register_access(1'b1, target, written, 1'b0, data, status);
                begin
                    wait_rclk(offset);
                    rrst_n = 1'b0;
                end
            join
            if (status == ACCESS_DONE) begin
                model.write_register(target, written);
            end
            wait_rclk(RRST_MINIMUM + random_below(2) - (status == ACCESS_ABORTED ? 1 : 0));
            rrst_n = 1'b1;
            reg_check(other);
            reg_read_from(target, data);
            if (data !== previous_value && data !== written) begin
                report_error($sformatf("register %h reads %h after rrst_n cut a write of %h over %h",
                                       target, data, written, previous_value));
            end else if (data === written) begin
                model.write_register(target, written);
            end
        end
        stop_sources();
        drain(2000);
    endtask

    // irst_n meets an access in flight
    task automatic test_irst_in_access();
        bit [31:0] data;
        bit [31:0] written;
        bit [15:0] target;
        int        status;

        // A read in flight
        for (int offset = 0; offset < 8; offset++) begin
            target  = dest_limit_address(1, 2);
            written = 100 + offset;
            wait_rclk(1);
            reg_write_to(target, written);
            fork
                register_access(1'b0, target, 32'd0, 1'b0, data, status);
                begin
                    wait_rclk(offset);
                    pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM + random_below(4), 0, 0);
                end
            join
            if (status == ACCESS_DONE && data !== written && data !== DEST_LIMIT_RESET) begin
                report_error($sformatf("read overtaken by irst_n returns %h, expected %h before or %h after",
                                       data, written, DEST_LIMIT_RESET));
            end
            wait_rclk(1);
            reg_check(target);
        end

        // A write in flight
        for (int offset = 0; offset < 8; offset++) begin
            target  = dest_limit_address(2, 1);
            written = 90 + offset;
            wait_rclk(1);
            fork
                register_access(1'b1, target, written, 1'b0, data, status);
                begin
                    wait_rclk(offset);
                    pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM, 0, 0);
                end
            join
            wait_rclk(1);
            reg_read_from(target, data);
            if (data !== written && data !== DEST_LIMIT_RESET) begin
                report_error($sformatf("write overtaken by irst_n leaves %h, expected %h or %h",
                                       data, written, DEST_LIMIT_RESET));
            end
            model.write_register(target, data);
        end

        // A write acknowledged just before the reset runs only once
        for (int offset = 0; offset < 4; offset++) begin
            target  = dest_limit_address(3, 0);
            written = 77 + offset;
            wait_rclk(1);
            register_access(1'b1, target, written, 1'b0, data, status);
            wait_rclk(offset);
            pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM, 0, 0);
            wait_rclk(1);
            reg_check(target);
        end

        // A request raised during the reset is served after it
        reg_write_to(dest_limit_address(0, 0), 33);
        fork
            pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM + 24, 0, 0);
            begin
                wait_rclk(RCLK_RESET_GRACE + 1);
                register_access(1'b0, dest_limit_address(0, 0), 32'd0, 1'b0, data, status);
                if (status == ACCESS_DONE && data !== DEST_LIMIT_RESET) begin
                    report_error($sformatf("request raised during irst_n reads %h, expected %h", data, DEST_LIMIT_RESET));
                end
            end
        join
    endtask

    // Each reset alone in traffic, then all at minimum length at each offset
    task automatic test_resets();
        bit [31:0] data;
        int        combination;

        for (int which = 0; which < 3; which++) begin
            for (int s = 0; s < 4; s++) begin
                set_source(s, 1'b1, 32'hFFFF_FFFF, random_range(60, 100), 4'hF);
            end
            for (int d = 0; d < 4; d++) begin
                set_ready(d, READY_RANDOM, 70);
            end
            wait_iclk(300);
            irst_garbage = (which == 0);
            wait_rclk(1);
            case (which)
                0: pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM + random_below(20), 0, 0);
                1: pulse_resets(1'b0, 1'b1, 1'b0, 0, ERST_MINIMUM + random_below(20), 0);
                default: pulse_resets(1'b0, 1'b0, 1'b1, 0, 0, RRST_MINIMUM + random_below(6));
            endcase
            for (int s = 0; s < 4; s++) begin
                source_percent[s] = 100;
            end
            reg_check(ADDRESS_DEST_LIMIT + 16'(random_below(16)));
            wait_iclk(300);
            stop_sources();
            drain(3000);
            check_at_rest();
        end

        // Minimum lengths at each cycle offset of a transfer
        for (int offset = 0; offset < 12; offset++) begin
            for (int index = 0; index < 4; index++) begin
                combination = (offset + index) % 4;
                if (random_percent(30)) begin
                    wait_iclk(random_range(40, 120));
                end
                for (int d = 0; d < 4; d++) begin
                    set_ready(d, random_percent(70) ? READY_HIGH : READY_RANDOM, 50);
                end
                set_all_sources(1'b1, random_range(1, 6), 100, 4'hF);
                wait_first_send();
                fork
                    begin
                        wait_iclk(offset);
                        case (combination)
                            0: pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM, 0, 0);
                            1: pulse_resets(1'b0, 1'b1, 1'b0, 0, ERST_MINIMUM, 0);
                            2: pulse_resets(1'b0, 1'b0, 1'b1, 0, 0, RRST_MINIMUM);
                            default: pulse_resets(1'b1, 1'b1, 1'b1, IRST_MINIMUM, ERST_MINIMUM, RRST_MINIMUM);
                        endcase
                    end
                    begin
                        wait_rclk(1);
                        register_access(1'b0, ADDRESS_GATE_ENABLE, 32'd0, 1'b0, data, status_sink);
                        if (status_sink == ACCESS_DONE && data !== model.read_register(ADDRESS_GATE_ENABLE)) begin
                            report_error($sformatf("GATE_ENABLE reads %h across a reset, expected %h", data,
                                                   model.read_register(ADDRESS_GATE_ENABLE)));
                        end
                    end
                join
                reg_check(ADDRESS_DEST_LIMIT + 16'(random_below(16)));
                set_all_sources(1'b1, random_range(10, 30), 100, 4'hF);
                wait_sources_idle();
                drain(2000);
            end
        end
        check_at_rest();
    endtask

    // Resets from random states with gating on
    task automatic test_reset_states();
        for (int trial = 0; trial < 12; trial++) begin
            for (int s = 0; s < 4; s++) begin
                bit [3:0] mask;
                mask = random_below(15) + 1;
                set_source(s, 1'b1, random_range(1, 300), random_range(30, 100), mask);
            end
            for (int d = 0; d < 4; d++) begin
                set_random_ready_pattern(d);
            end
            wait_iclk(random_range(50, 600));
            if (random_percent(50)) begin
                stop_sources();
                drain(4000);
                wait_iclk(random_range(20, 200));
            end
            wait_rclk(1);
            case (trial % 4)
                0: pulse_resets(1'b0, 1'b1, 1'b0, 0, ERST_MINIMUM, 0);
                1: pulse_resets(1'b1, 1'b0, 1'b0, IRST_MINIMUM, 0, 0);
                2: pulse_resets(1'b0, 1'b0, 1'b1, 0, 0, RRST_MINIMUM);
                default: pulse_resets(1'b1, 1'b1, 1'b1, IRST_MINIMUM, ERST_MINIMUM, RRST_MINIMUM);
            endcase
            reg_check(ADDRESS_INGRESS_LIMIT + 16'(random_below(4)));
            stop_sources();
            drain(4000);
            set_all_sources(1'b1, 300, 100, 4'hF);
            wait_sources_idle();
            drain(4000);
        end
        check_at_rest();
    endtask

    // Vectors of destination d not yet delivered
    function automatic int unsigned queued_for(int d);
        int unsigned total;
        total = 0;
        for (int s = 0; s < 4; s++) begin
            total += model.outstanding(s, d);
        end
        return total;
    endfunction

    // A stalled destination, once ready is held high, moves a vector each cycle
    task automatic release_at_rate(int d, string pattern);
        int unsigned queued;
        int unsigned start;
        int unsigned cycles;
        stop_sources();
        queued = queued_for(d);
        start  = transfers_total;
        cycles = 0;
        set_ready(d, READY_HIGH, 100);
        while (transfers_total - start < queued && cycles < 4 * queued + 100) begin
            wait_eclk(1);
            cycles++;
        end
        if (cycles != queued) begin
            report_error($sformatf("%s: stalled destination %0d took %0d cycles to move %0d vectors with ready high",
                                   pattern, d, cycles, queued));
        end
        drain(2000);
    endtask

    // One source alone into a stalled destination, then released
    task automatic single_fill_release(int s, int d, int unsigned budget, int unsigned limit);
        wait_rclk(1);
        reg_write_to(dest_limit_address(s, d), limit);
        set_ready(d, READY_LOW, 0);
        set_source(s, 1'b1, budget, 100, 4'(1 << d));
        wait_iclk(budget + 150);
        release_at_rate(d, $sformatf("%0d vectors from source %0d at limit %0d", budget, s, limit));
        wait_rclk(1);
        reg_write_to(dest_limit_address(s, d), DEST_LIMIT_RESET);
    endtask

    // A single granted source takes the emptier bank, so a second source finds both banks open
    task automatic single_then_pair(int first, int second, int d, int other);
        int unsigned prefill;
        int unsigned sent_start;
        int unsigned window;
        prefill = 120;
        wait_rclk(1);
        reg_write_to(dest_limit_address(first, d), 256);
        reg_write_to(dest_limit_address(second, d), 256);
        reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(first), 8);
        reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(second), 8);

        // Spend the credits held from before the lower limit
        set_source(second, 1'b1, 40, 100, 4'(1 << other));
        wait_sources_idle();
        drain(1000);

        set_ready(d, READY_LOW, 0);
        set_source(first, 1'b1, prefill, 100, 4'(1 << d));
        wait_sources_idle();
        wait_iclk(100);
        if (model.outstanding(first, d) != prefill) begin
            report_error($sformatf("source %0d has %0d of %0d vectors outstanding in stalled destination %0d",
                                   first, model.outstanding(first, d), prefill, d));
        end

        // Both banks hold about half of the prefill, so two grants a cycle follow
        set_source(first, 1'b1, 200, 100, 4'(1 << d));
        set_source(second, 1'b1, 200, 100, 4'(1 << d));
        wait_iclk(20);
        sent_start = sent_total[first] + sent_total[second];
        wait_iclk(40);
        window = sent_total[first] + sent_total[second] - sent_start;
        if (window < 76) begin
            report_error($sformatf("sources %0d and %0d sent %0d vectors in 40 cycles to stalled destination %0d after %0d from source %0d alone",
                                   first, second, window, d, prefill, first));
        end
        wait_iclk(300);
        release_at_rate(d, $sformatf("sources %0d and %0d at limit 256", first, second));

        wait_rclk(1);
        reg_write_to(dest_limit_address(first, d), DEST_LIMIT_RESET);
        reg_write_to(dest_limit_address(second, d), DEST_LIMIT_RESET);
        reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(first), stage_depth);
        reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(second), stage_depth);
        wait_iclk(20);
    endtask

    // Two sources at limit 256 into one stalled destination
    task automatic test_bank_fill();
        bit [31:0]   base [4][4];
        int unsigned grants [4][4];
        int unsigned total;
        int          hot;
        int          pair [2];
        int unsigned sent_before [4];

        // Ready low from reset, two sources with a few words in each bank
        for (int d = 0; d < 4; d++) begin
            set_ready(d, READY_LOW, 0);
            set_source(d, 1'b1, 4, 100, 4'(1 << d));
            set_source((d + 1) % 4, 1'b1, 4, 100, 4'(1 << d));
            wait_sources_idle();
            wait_iclk(40);
            release_at_rate(d, "two sources with four vectors each from reset");
        end

        for (int trial = 0; trial < 3; trial++) begin
            hot     = random_below(4);
            pair[0] = random_below(4);
            pair[1] = (pair[0] + 1 + random_below(3)) % 4;
            wait_rclk(1);
            reg_write_to(dest_limit_address(pair[0], hot), 256);
            reg_write_to(dest_limit_address(pair[1], hot), 256);
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    base[s][d] = model.count[s][d];
                end
                sent_before[s] = sent_total[s];
            end
            set_ready(hot, READY_LOW, 0);
            set_source(pair[0], 1'b1, 400, 100, 4'(1 << hot));
            set_source(pair[1], 1'b1, 400, 100, 4'(1 << hot));
            wait_iclk(800);
            wait_rclk(1);
            read_grants(base, grants);
            total = grants[pair[0]][hot] + grants[pair[1]][hot];
            if (total < 2 * BANK_WORDS || total > 2 * (BANK_WORDS + PREFETCH_DEPTH) + SKID_DEPTH) begin
                report_error($sformatf("two sources at limit 256 put %0d vectors into stalled destination %0d", total, hot));
            end
            for (int i = 0; i < 2; i++) begin
                int unsigned held;
                held = sent_total[pair[i]] - sent_before[pair[i]] - grants[pair[i]][hot];
                if (credits[pair[i]] + held != model.ingress_limit[pair[i]]) begin
                    report_error($sformatf("source %0d: %0d credits held plus %0d staged, ingress limit %0d",
                                           pair[i], credits[pair[i]], held, model.ingress_limit[pair[i]]));
                end
            end

            // Release all at once, or in a trickle that keeps a bank near full
            if (trial == 1) begin
                set_ready(hot, READY_RANDOM, 10);
                wait_iclk(600);
            end
            stop_sources();
            drain(4000);
        end

        // Two sources into one free destination are both granted each cycle
        for (int d = 0; d < 4; d++) begin
            for (int first = 0; first < 3; first++) begin
                for (int second = first + 1; second < 4; second++) begin
                    int unsigned sent_start;
                    set_ready(d, READY_HIGH, 100);
                    set_source(first, 1'b1, 130, 100, 4'(1 << d));
                    set_source(second, 1'b1, 130, 100, 4'(1 << d));
                    wait_iclk(30);
                    sent_start = sent_total[first] + sent_total[second];
                    wait_iclk(80);
                    if (sent_total[first] + sent_total[second] - sent_start < 150) begin
                        report_error($sformatf("sources %0d and %0d sent %0d vectors in 80 cycles to free destination %0d",
                                               first, second, sent_total[first] + sent_total[second] - sent_start, d));
                    end
                    wait_sources_idle();
                    drain(1000);
                end
            end
        end

        // Default limits, all four sources into one destination
        for (int trial = 0; trial < 2; trial++) begin
            hot = random_below(4);
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    base[s][d] = model.count[s][d];
                end
            end
            wait_rclk(1);
            for (int s = 0; s < 4; s++) begin
                reg_write_to(dest_limit_address(s, hot), 64);
            end
            set_ready(hot, READY_LOW, 0);
            set_all_sources(1'b1, 200, 100, 4'(1 << hot));
            wait_iclk(600);
            wait_rclk(1);
            read_grants(base, grants);
            total = 0;
            for (int s = 0; s < 4; s++) begin
                total += grants[s][hot];
                if (grants[s][hot] < 64 || grants[s][hot] > 64 + SKID_DEPTH) begin
                    report_error($sformatf("source %0d put %0d vectors into stalled destination %0d at limit 64",
                                           s, grants[s][hot], hot));
                end
            end
            if (total > 4 * 64 + SKID_DEPTH) begin
                report_error($sformatf("stalled destination %0d took %0d vectors at the default limits", hot, total));
            end
            set_ready(hot, READY_RANDOM, 5 + 20 * trial);
            wait_sources_idle();
            drain(6000);
        end

        // One source alone fills each destination, which then drains at full rate
        for (int d = 0; d < 4; d++) begin
            single_fill_release((d + 1 + random_below(3)) % 4, d, 12, DEST_LIMIT_RESET);
            single_fill_release(random_below(4), d, 40, DEST_LIMIT_RESET);
            single_fill_release(random_below(4), d, 300, 256);
        end

        // A pair after one source alone
        for (int d = 0; d < 4; d++) begin
            int first;
            int second;
            first  = random_below(4);
            second = (first + 1 + random_below(3)) % 4;
            single_then_pair(first, second, d, (d + 1) % 4);
        end
        check_at_rest();
    endtask

    // ------------------------------------------------------------------------
    // Ingress credit state at a full stager
    // ------------------------------------------------------------------------

    // The watch rebuilds H of one source from the ports alone: credits shown
    // and not yet taken, the vector in the input register, and the vectors in
    // the FIFO and head. A vector leaves the stager at its grant, which the
    // egress port of a lone source with ready high shows GRANT_TO_OUTPUT
    // cycles later, so each cycle is judged that many cycles late.
    bit              watch_running;
    bit              pipe_running;
    int unsigned     stray_offset;
    int unsigned     strays_sent;
    int unsigned     strays_skipped;
    int unsigned     strays_in_grant;
    int unsigned     strays_accepted;
    bit              stray_cycles [longint unsigned];

    // Position of a vector among those of s to d that the model holds, or -1
    function automatic int outstanding_index(int s, int d, bit [53:0] vector);
        for (int i = model.expected[s][d].size() - 1; i >= 0; i--) begin
            if (model.expected[s][d][i].vector == vector) begin
                return i;
            end
        end
        return -1;
    endfunction

    task automatic watch_credit_state(int s, int d);
        bit              credit_of [longint unsigned];
        bit              sent_in   [longint unsigned];
        bit [53:0]       vector_of [longint unsigned];
        bit              taken_in  [longint unsigned];
        int unsigned     unused_in [longint unsigned];
        bit              shown_in  [longint unsigned];
        longint unsigned start;
        longint unsigned first_send;
        longint unsigned t;
        longint unsigned k;
        int unsigned     delay;
        int unsigned     limit;
        int unsigned     staged;
        int unsigned     h;
        int unsigned     grants;
        int unsigned     drops;
        int              index;
        bit              accepted;
        bit              arriving;
        bit              grant;
        bit              drop;

        // Start from rest
        start            = iclk_cycle;
        limit            = model.ingress_limit[s];
        credit_of[start] = in_credit[s] === 1'b1;
        sent_in[start]   = in_valid[s] === 1'b1;
        taken_in[start]  = 1'b0;
        unused_in[start] = credits[s];
        first_send       = 0;
        delay            = 0;
        k                = start + 1;
        staged           = 0;
        accepted         = 1'b0;
        grants           = 0;
        drops            = 0;

        while (watch_running) begin
            wait_iclk(1);
            t = iclk_cycle;

            // Credits shown and taken
            credit_of[t] = in_credit[s] === 1'b1;
            sent_in[t]   = in_valid[s] === 1'b1;
            vector_of[t] = in_vector[s];
            shown_in[t]  = out_valid[d] === 1'b1 && out_source[d] === 2'(s);
            taken_in[t]  = sent_in[t - 1] && unused_in[t - 1] + credit_of[t] > 0;
            unused_in[t] = unused_in[t - 1] + credit_of[t] - taken_in[t];
            if (out_ready[d] !== 1'b1) begin
                report_error($sformatf("out%0d_ready fell while the credit state of source %0d is watched", d, s));
            end

            // Grant to output. In a simulation without delays, an eclk edge
            // that lags iclk takes what iclk launched at its own edge, a
            // cycle early. The first vector into the idle stager, granted in
            // the cycle after its input register, therefore sets the delay.
            if (first_send == 0 && sent_in[t]) begin
                first_send = t;
            end
            if (delay == 0 && shown_in[t]) begin
                if (first_send == 0 || (t - first_send != GRANT_TO_OUTPUT + 2 && t - first_send != GRANT_TO_OUTPUT + 1)) begin
                    report_error($sformatf("first vector of source %0d into an idle stager reaches out%0d in iclk cycle %0d, sent in %0d",
                                           s, d, t, first_send));
                end
                delay = t - first_send - 2;
            end
            if (delay == 0) begin
                continue;
            end

            // Cycle k, its grant seen
            while (k + delay <= t + 1) begin
                grant = shown_in[k - 1 + delay];
                if (grant && staged == 0) begin
                    report_error($sformatf("out%0d shows a vector of source %0d granted in iclk cycle %0d from an empty stager",
                                           d, s, k - 1));
                end
                if (grant && stray_cycles.exists(k - 1)) begin
                    strays_in_grant++;
                end
                staged   = staged + accepted - grant;
                grants  += grant;
                arriving = sent_in[k - 1];
                drop     = arriving && staged >= stage_depth;
                accepted = arriving && !drop;
                h        = unused_in[k] + arriving + staged;
                if (credit_of[k + 1] != (h < limit)) begin
                    report_error($sformatf("in%0d_credit is %0d in iclk cycle %0d, with H at %0d in the cycle before and ING_LIMIT at %0d",
                                           s, credit_of[k + 1], k + 1, h, limit));
                end

                // The model took every vector at its send. One dropped on a
                // credit is reported and then let go, so that the vectors
                // behind it are still checked.
                if (drop) begin
                    index = outstanding_index(s, d, vector_of[k - 1]);
                    if (index < 0) begin
                        report_error($sformatf("vector %h of source %0d dropped in iclk cycle %0d is not outstanding",
                                               vector_of[k - 1], s, k));
                    end else if (taken_in[k]) begin
                        report_error($sformatf("vector %h of source %0d on a credit meets a full stager in iclk cycle %0d",
                                               vector_of[k - 1], s, k));
                        model.expected[s][d][index].droppable = 1'b1;
                    end else begin
                        model.expected[s][d].delete(index);
                        model.accepted[s][d]--;
                        model.count[s][d]--;
                        model.drop(s);
                        drops++;
                    end
                end
                if (accepted && !taken_in[k] && stray_cycles.exists(k - 1)) begin
                    strays_accepted++;
                end
                k++;
            end
        end
        if (delay == 0) begin
            report_error($sformatf("no vector of source %0d reached out%0d, so no cycle of its credit state was judged", s, d));
        end
        $display("CREDIT WATCH source %0d to destination %0d: %0d cycles judged, grant to output %0d cycles, %0d grants, %0d drops",
                 s, d, k - start - 1, delay, grants, drops);
    endtask

    // The pipe spends each credit in the cycle after it shows. Asked for a
    // stray, it sends one more vector stray_offset cycles after its next
    // paid one, while it holds no credit.
    task automatic run_strict_pipe(int s, int d);
        longint unsigned stray_cycle;
        bit              send;
        stray_cycle = 0;
        while (pipe_running) begin
            send = credits[s] > 0;
            if (send && stray_offset > 0) begin
                stray_cycle  = iclk_cycle + 1 + stray_offset;
                stray_offset = 0;
            end else if (iclk_cycle + 1 == stray_cycle) begin
                if (send) begin
                    strays_skipped++;
                end else begin
                    send = 1'b1;
                    strays_sent++;
                    stray_cycles[stray_cycle] = 1'b1;
                end
                stray_cycle = 0;
            end
            set_source(s, 1'b1, send ? 1 : 0, 100, 4'(1 << d));
            wait_iclk(1);
        end
        set_source(s, 1'b0, 0, 100, 4'(1 << d));
    endtask

    // Source s fills its stager behind a destination limit of one or two,
    // then breaks the credit rule once at each offset after a paid vector,
    // one of which falls in the cycle of a grant. The credit follows H in
    // every cycle, only vectors without a credit are dropped, and OVERFLOW
    // shows exactly those.
    task automatic stray_sweep(int s, int d, int unsigned dest_limit);
        int unsigned done;
        int unsigned waited;

        set_all_ready(READY_HIGH, 100);
        wait_rclk(1);
        reg_write_to(dest_limit_address(s, d), dest_limit);
        wait_iclk(10);

        strays_sent     = 0;
        strays_skipped  = 0;
        strays_in_grant = 0;
        strays_accepted = 0;
        stray_offset    = 0;
        stray_cycles.delete();
        source_misbehave[s] = 1'b1;
        stager_room[s]      = 1 << 30;
        watch_running       = 1'b1;
        pipe_running        = 1'b1;
        fork
            watch_credit_state(s, d);
            run_strict_pipe(s, d);
        join_none
        wait_iclk(120);

        for (int offset = 1; offset <= 12; offset++) begin
            done         = strays_sent + strays_skipped;
            stray_offset = offset;
            waited       = 0;
            while (strays_sent + strays_skipped == done && waited < 100) begin
                wait_iclk(1);
                waited++;
            end
            if (waited >= 100) begin
                report_error($sformatf("source %0d sent no stray vector at offset %0d", s, offset));
            end
            wait_iclk(2 * GRANT_TO_OUTPUT + 10);
            wait_rclk(1);
            reg_check(ADDRESS_OVERFLOW);
            reg_write_to(ADDRESS_OVERFLOW, 32'hFF);
        end

        // Stop the pipe, then the watch once its last vector is judged
        pipe_running = 1'b0;
        wait_iclk(2 * GRANT_TO_OUTPUT + 10);
        watch_running = 1'b0;
        wait_iclk(2);
        $display("STRAY VECTORS source %0d at destination limit %0d: %0d sent, %0d in the cycle of a grant, %0d accepted, %0d left out at a paid vector",
                 s, dest_limit, strays_sent, strays_in_grant, strays_accepted, strays_skipped);
        if (strays_in_grant == 0) begin
            report_error($sformatf("no stray vector of source %0d fell in the cycle of a grant", s));
        end
        source_misbehave[s] = 1'b0;
        stager_room[s]      = 0;

        wait_rclk(1);
        reg_write_to(dest_limit_address(s, d), DEST_LIMIT_RESET);
        drain(2000);
        wait_rclk(1);
        reg_check(ADDRESS_OVERFLOW);
    endtask

    // Isolated vectors with gating on, then a full-rate burst
    task automatic test_credit_return();
        int unsigned grants [4][4];
        int unsigned burst_start;
        int unsigned burst_cycles;
        int unsigned waited;
        set_all_ready(READY_HIGH, 100);
        for (int round = 0; round < 4 * 68; round++) begin
            int shift;
            shift = round % 4;
            for (int s = 0; s < 4; s++) begin
                set_source(s, 1'b1, 1, 100, 4'(1 << ((s + shift) % 4)));
            end
            waited = 0;
            while ((sources_busy() || model.outstanding_total() > 0) && waited < 60) begin
                wait_iclk(1);
                waited++;
            end
            if (waited >= 60) begin
                report_error($sformatf("isolated round %0d not delivered in 60 cycles", round));
                drain(1000);
            end
            wait_iclk(random_range(6, 16));
        end
        wait_iclk(20);
        check_credits_at_rest();

        // Destination credits intact: each stalled pair reaches its limit
        fill_and_check(grants);
        drain(4000);

        // Full-rate burst
        burst_start = transfers_total;
        set_all_sources(1'b1, 400, 100, 4'hF);
        burst_cycles = 0;
        while (transfers_total - burst_start < 1600 && burst_cycles < 1600) begin
            wait_eclk(1);
            burst_cycles++;
        end
        if (burst_cycles * 3 > 1600) begin
            report_error($sformatf("full-rate burst of 1600 vectors took %0d cycles", burst_cycles));
        end
        drain(2000);
        check_at_rest();

        // A pipe that breaks the credit rule once at a full stager. Behind
        // a limit of two, grants come in pairs, so a stray vector also meets
        // a grant in its own cycle in the input register.
        stray_sweep(random_below(4), random_below(4), 1);
        stray_sweep(random_below(4), random_below(4), 2);
        check_at_rest();
    endtask

    // Egress reset alone while stagers hold vectors and pipes hold credits
    task automatic test_egress_reset();
        bit [31:0]   base [4][4];
        int unsigned grants [4][4];

        // Stagers full behind stalled outputs: only granted vectors may go
        for (int trial = 0; trial < 3; trial++) begin
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    base[s][d] = model.count[s][d];
                end
            end
            set_all_ready(READY_LOW, 0);
            set_all_sources(1'b1, 32'hFFFF_FFFF, 100, trial == 0 ? 4'hF : 4'(1 << random_below(4)));
            wait_iclk(500);
            stop_sources();
            wait_iclk(20);
            wait_rclk(1);
            read_grants(base, grants);
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    model.mark_droppable(s, d, grants[s][d]);
                end
            end
            erst_n = 1'b0;
            wait_eclk(ERST_MINIMUM + random_below(8));
            set_all_ready(READY_HIGH, 100);
            erst_n = 1'b1;
            wait_iclk(2);
            if (trial == 2) begin
                set_all_sources(1'b1, 100, 100, 4'hF);
            end
            drain(4000);
            check_at_rest();
        end

        // Pipes holding credits, traffic on, and sending during the reset
        for (int trial = 0; trial < 6; trial++) begin
            for (int s = 0; s < 4; s++) begin
                set_source(s, 1'b1, 32'hFFFF_FFFF, random_range(10, 60), 4'hF);
            end
            for (int d = 0; d < 4; d++) begin
                set_random_ready_pattern(d);
            end
            wait_iclk(random_range(100, 400));
            wait_rclk(1);
            fork
                pulse_resets(1'b0, 1'b1, 1'b0, 0, ERST_MINIMUM + random_below(30), 0);
                begin
                    wait_rclk(1);
                    reg_write_to(dest_limit_address(random_below(4), random_below(4)), random_range(1, 256));
                end
            join
            wait_iclk(random_range(50, 200));
            stop_sources();
            drain(4000);
        end

        // Idle pipes holding every credit
        wait_iclk(50);
        pulse_resets(1'b0, 1'b1, 1'b0, 0, ERST_MINIMUM, 0);
        wait_iclk(50);
        check_at_rest();

        // Stagers full through a capture in test mode
        for (int trial = 0; trial < 2; trial++) begin
            test_capture(1'b1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test mode
    // ------------------------------------------------------------------------

    // test_mode changes only while every clock at the root muxes is low
    task automatic enter_test_mode();
        tclk_running = 1'b1;
        park_clocks = 1'b1;
        wait (iclk_parked && eclk_parked && rclk_parked);
        @(negedge tclk);
        #(TCLK_PERIOD / 4);
        test_mode = 1'b1;
    endtask

    task automatic leave_test_mode();
        @(negedge tclk);
        #(TCLK_PERIOD / 4);
        test_mode   = 1'b0;
        park_clocks = 1'b0;
        @(negedge tclk);
        tclk_running = tclk_functional;
    endtask

    task automatic expect_register(bit [15:0] address, bit [31:0] expected, string cause);
        bit [31:0] data;
        int        status;
        register_access(1'b0, address, random_word(), 1'b0, data, status);
        if (status == ACCESS_DONE && data !== expected) begin
            report_error($sformatf("register %h reads %h after %s, expected %h", address, data, cause, expected));
        end
    endtask

    // Legal in every field and unlike every value that the capture
    // overwrites. Each ingress limit only falls, so that no credit is
    // returned while the bench's clocks are parked.
    function automatic bit capture_field_differs(bit [8:0] field, bit [4:0] gate_bits);
        if (field[5:0] == 6'd0 || gate_bits == model.gate_enable) begin
            return 1'b0;
        end
        for (int s = 0; s < 4; s++) begin
            if (field[5:0] >= model.ingress_limit[s]) begin
                return 1'b0;
            end
            for (int d = 0; d < 4; d++) begin
                if (field == model.dest_limit[s][d]) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    // A capture in test mode, with every stager full behind erst_n or with
    // the block idle. Every gate is held open, so a register behind a leaf
    // gate is written at every tclk edge. The FIFO entries and heads then
    // hold the vector at the pins, the limit and gate-enable registers the
    // write data of the last access, and each counter has counted every
    // edge.
    task automatic test_capture(bit stagers_full);
        int unsigned edges;
        int unsigned held         [4];
        bit [53:0]   pattern      [4];
        int          pattern_dest [4];
        bit [31:0]   count_base   [16];
        bit [31:0]   written;
        bit [8:0]    field;
        int          last_counter;
        string       cause;

        // Every entry of every FIFO holds a vector
        if (stagers_full) begin
            erst_n = 1'b0;
            wait_eclk(ERST_MINIMUM);
            for (int s = 0; s < 4; s++) begin
                held[s] = credits[s];
                if (held[s] != stage_depth) begin
                    report_error($sformatf("source %0d holds %0d credits before the capture, expected %0d",
                                           s, held[s], stage_depth));
                end
                set_source(s, 1'b1, held[s], 100, 4'(random_below(15) + 1));
            end
            wait_sources_idle();
            wait_iclk(10);
        end

        // Counters at known values, the last written with data whose fields are all legal
        do begin
            field   = 9'(random_range(1, DEST_LIMIT_MAXIMUM));
            written = (random_word() & 32'hFFFF_FE00) | 32'(field);
        end while (!capture_field_differs(field, written[4:0]));
        last_counter = random_below(16);
        wait_rclk(1);
        for (int i = 0; i < 16; i++) begin
            if (i != last_counter) begin
                count_base[i] = i == 0 ? 32'hFFFF_FFFF - random_below(8) : random_word();
                reg_write_to(ADDRESS_COUNT + 16'(i), count_base[i]);
            end
        end
        count_base[last_counter] = written;
        reg_write_to(ADDRESS_COUNT + 16'(last_counter), written);

        // Capture
        edges = random_range(4, 12);
        enter_test_mode();
        for (int s = 0; s < 4; s++) begin
            pattern[s]      = random_vector();
            pattern_dest[s] = random_below(4);
            in_valid[s]     = 1'b0;
            in_vector[s]    = pattern[s];
            in_dest[s]      = 2'(pattern_dest[s]);
        end
        repeat (edges) @(posedge tclk);
        leave_test_mode();
        cause = $sformatf("%0d capture edges", edges);

        // Registers as the capture left them
        wait_rclk(1);
        for (int s = 0; s < 4; s++) begin
            expect_register(ADDRESS_INGRESS_LIMIT + 16'(s), 32'(field[5:0]), cause);
        end
        for (int i = 0; i < 16; i++) begin
            expect_register(ADDRESS_DEST_LIMIT + 16'(i), 32'(field), cause);
        end
        expect_register(ADDRESS_GATE_ENABLE, 32'(written[4:0]), cause);
        expect_register(ADDRESS_OVERFLOW, 32'(model.overflow), cause);
        for (int i = 0; i < 16; i++) begin
            expect_register(ADDRESS_COUNT + 16'(i), count_base[i] + edges, cause);
            model.count[i / 4][i % 4] = count_base[i] + edges;
        end

        // Limits and gate enables as before the capture
        for (int s = 0; s < 4; s++) begin
            reg_write_to(ADDRESS_INGRESS_LIMIT + 16'(s), model.ingress_limit[s]);
        end
        for (int i = 0; i < 16; i++) begin
            reg_write_to(ADDRESS_DEST_LIMIT + 16'(i), model.dest_limit[i / 4][i % 4]);
        end
        reg_write_to(ADDRESS_GATE_ENABLE, model.gate_enable);

        // Each staged vector is now a copy of its source's capture pattern
        if (stagers_full) begin
            model.flush_streams();
            for (int s = 0; s < 4; s++) begin
                repeat (held[s]) begin
                    void'(model.accept(s, pattern_dest[s], pattern[s]));
                end
            end
            set_all_ready(READY_HIGH, 100);
            erst_n = 1'b1;
            drain(4000);
        end
        check_at_rest();
    endtask

    // Clocks running, no traffic
    task automatic test_idle();
        realtime window_start;
        set_all_ready(READY_HIGH, 100);
        wait_iclk(100);
        window_start  = $realtime;
        gates_resting = 1'b1;
        wait_iclk(2500);
        gates_resting = 1'b0;
        $display("WINDOW idle %0.3f ns to %0.3f ns", window_start, $realtime);
        if (transfers_total != 0) begin
            report_error($sformatf("%0d transfers with no traffic", transfers_total));
        end
        check_at_rest();

        // Isolated vectors and a short burst from every source, each of which
        // enters its stager head exactly once, for the clock gate check
        for (int s = 0; s < 4; s++) begin
            head_entries[s] = 0;
        end
        heads_counted = 1'b1;
        for (int round = 0; round < 8; round++) begin
            set_all_sources(1'b1, 1, 100, 4'hF);
            wait_sources_idle();
            wait_iclk(random_range(12, 30));
        end
        set_all_sources(1'b1, 24, random_range(50, 100), 4'hF);
        wait_sources_idle();
        drain(2000);
        heads_counted = 1'b0;
        check_at_rest();

        // Every gate opened by a capture in test mode
        test_capture(1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        error_count     = 0;
        finishing       = 1'b0;
        monitor_active  = 1'b0;
        iclk            = 1'b0;
        eclk            = 1'b0;
        rclk            = 1'b0;
        tclk            = 1'b0;
        iclk_cycle      = 0;
        eclk_cycle      = 0;
        rclk_cycle      = 0;
        irst_low_iclk   = 0;
        irst_low_rclk   = 0;
        rrst_low_rclk   = 0;
        queue_reset_low_eclk = 0;
        irst_garbage    = 1'b0;
        record_dests    = 1'b0;
        record_deliveries = 1'b0;
        transfers_total = 0;
        window_open     = 1'b0;
        gates_resting   = 1'b0;
        heads_counted   = 1'b0;
        window_transfers = 0;
        window_cycles   = 0;
        measure_latency = 1'b0;
        latency_maximum = 0;
        latency_samples = 0;
        access_pending  = 1'b0;
        ack_now         = 1'b0;
        ack_previous    = 1'b0;
        rdata_now       = 32'd0;
        count_exact     = 1'b1;
        stage_depth     = STAGE_DEPTH_MINIMUM;
        model           = new(stage_depth);
        for (int s = 0; s < 4; s++) begin
            source_enable[s]    = 1'b0;
            source_budget[s]    = 0;
            source_percent[s]   = 100;
            source_dest_mask[s] = 4'hF;
            source_misbehave[s] = 1'b0;
            stager_room[s]      = 0;
            credits[s]          = 0;
            credit_ceiling[s]   = STAGE_DEPTH_MAXIMUM;
            credit_floor[s]     = 0;
            credit_tracking[s]  = 1'b1;
            sent_total[s]       = 0;
        end
        for (int d = 0; d < 4; d++) begin
            ready_mode[d]      = READY_LOW;
            ready_percent[d]   = 0;
            burst_high[d]      = 1;
            burst_low[d]       = 1;
            burst_phase[d]     = 0;
            previous_valid[d]  = 1'b0;
            previous_ready[d]  = 1'b0;
            previous_vector[d] = 54'd0;
            previous_source[d] = 2'd0;
        end

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.941;
        end
        if (!$value$plusargs("eclk_offset_ps=%d", eclk_offset_ps)) begin
            eclk_offset_ps = 0;
        end
        if (eclk_offset_ps > 40 || eclk_offset_ps < -40) begin
            report_error($sformatf("eclk offset %0d ps is outside 40 ps", eclk_offset_ps));
        end

        // rclk up to 1% slow, so that its edges drift against iclk at any period
        if (!$value$plusargs("rclk_period_ps=%d", rclk_period_ps)) begin
            rclk_period_ps = 4000;
        end
        if (rclk_period_ps < 4000 || rclk_period_ps > 4040) begin
            report_error($sformatf("rclk period %0d ps is outside 4000 to 4040 ps", rclk_period_ps));
        end

        random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
        void'(random_word());
        if (!$value$plusargs("rclk_phase_ps=%d", rclk_phase_ps)) begin
            rclk_phase_ps = 1117 + random_below(2000);
        end
        if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
            watchdog_us = 400;
        end
        // The power runs stop the tester clock, as in functional operation
        tclk_functional = !(test_name == "workload" || test_name == "idle");
        if ($test$plusargs("tclk_running")) begin
            tclk_functional = 1'b1;
        end
        tclk_running = tclk_functional;
        configure_clocks();
        $display("RUN %s seed %0d period %0.3f ns eclk offset %0d ps rclk phase %0d ps rclk period %0d ps",
                 test_name, seed, period_ns, eclk_offset_ps, rclk_phase_ps, rclk_period_ps);

        fork
            begin
                #(watchdog_us * 1000.0);
                report_error($sformatf("watchdog: %s still running after %0d us", test_name, watchdog_us));
                finish_bench();
            end
        join_none

        initial_reset();
        learn_stage_depth();

        case (test_name)
            "workload":      test_workload();
            "latency":       test_latency();
            "order":         test_order();
            "backpressure":  test_backpressure();
            "limits":        test_limits();
            "registers":     test_registers();
            "resets":        test_resets();
            "reset_states":  test_reset_states();
            "bank_fill":     test_bank_fill();
            "credit_return": test_credit_return();
            "egress_reset":  test_egress_reset();
            "idle":          test_idle();
            default:         report_error($sformatf("unknown test %s", test_name));
        endcase

        finish_bench();
    end

endmodule
