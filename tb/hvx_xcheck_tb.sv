// ============================================================================
// hvx_xcheck_tb.sv  Four-state check of the outputs after reset
// ============================================================================

module hvx_xcheck_tb;

    timeunit      1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Bench constants
    // ------------------------------------------------------------------------

    localparam real         ICLK_PERIOD     = 0.941;
    localparam real         ECLK_PERIOD     = 0.941;
    localparam real         RCLK_PERIOD     = 4.0;
    localparam int unsigned IRST_MINIMUM    = 32;
    localparam int unsigned ERST_MINIMUM    = 8;
    localparam int unsigned RRST_MINIMUM    = 4;
    localparam int unsigned VECTORS         = 48;
    localparam int unsigned ACK_TIMEOUT     = 64;
    localparam int unsigned SEND_CYCLES     = 2000;
    localparam int unsigned DRAIN_CYCLES    = 400;
    localparam int unsigned WATCHDOG_NS     = 20000;
    localparam int unsigned REPORT_LIMIT    = 4;

    // Register accesses: write flag, address, write data
    localparam int unsigned ACCESSES                 = 6;
    localparam logic [48:0] ACCESS_LIST [ACCESSES]   = '{
        {1'b0, 16'h0000, 32'h0},
        {1'b0, 16'h0020, 32'h0},
        {1'b1, 16'h0011, 32'h0000_0021},
        {1'b0, 16'h0011, 32'h0},
        {1'b0, 16'h0030, 32'h0},
        {1'b0, 16'h1234, 32'h0}
    };

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    `include "hvx_dut.svh"

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        iclk = 1'b0;
        forever #(ICLK_PERIOD / 2) iclk = ~iclk;
    end

    initial begin
        eclk = 1'b0;
        forever #(ECLK_PERIOD / 2) eclk = ~eclk;
    end

    initial begin
        rclk = 1'b0;
        forever #(RCLK_PERIOD / 2) rclk = ~rclk;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    bit          checking;
    int unsigned failures;
    int unsigned samples;
    int unsigned unknown_count [string];
    realtime     unknown_first [string];
    realtime     unknown_last  [string];
    int unsigned transfers  [4];
    int unsigned acks;

    task automatic report_unknown(string name, string value);
        failures++;
        if (failures <= REPORT_LIMIT) begin
            $display("XCHECK unknown %s = %s at %0.3f ns", name, value, $realtime);
        end
        if (!unknown_count.exists(name)) begin
            unknown_count[name] = 0;
            unknown_first[name] = $realtime;
        end
        unknown_count[name]++;
        unknown_last[name] = $realtime;
    endtask

    // Sampled mid-cycle, so that no event of the clock edge is seen half done
    always @(negedge iclk) begin
        if (checking) begin
            samples++;
            for (int s = 0; s < 4; s++) begin
                if ($isunknown(in_credit[s])) begin
                    report_unknown($sformatf("in%0d_credit", s), $sformatf("%b", in_credit[s]));
                end
            end
        end
    end

    always @(negedge eclk) begin
        if (checking) begin
            samples++;
            for (int d = 0; d < 4; d++) begin
                if ($isunknown(out_valid[d])) begin
                    report_unknown($sformatf("out%0d_valid", d), $sformatf("%b", out_valid[d]));
                end
                if ($isunknown(out_source[d])) begin
                    report_unknown($sformatf("out%0d_source", d), $sformatf("%b", out_source[d]));
                end
                if (out_valid[d] === 1'b1 && $isunknown(out_vector[d])) begin
                    report_unknown($sformatf("out%0d_vector", d), $sformatf("%b", out_vector[d]));
                end
                if (out_valid[d] === 1'b1 && out_ready[d] === 1'b1) begin
                    transfers[d]++;
                end
            end
        end
    end

    always @(negedge rclk) begin
        if (checking) begin
            samples++;
            if ($isunknown(reg_ack)) begin
                report_unknown("reg_ack", $sformatf("%b", reg_ack));
            end
            if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
                report_unknown("reg_rdata", $sformatf("%b", reg_rdata));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ingress sources
    // ------------------------------------------------------------------------

    bit          sending;
    int unsigned credits [4];
    int unsigned sent    [4];

    // A credit is used from the cycle after the one that returned it
    always @(negedge iclk) begin
        for (int s = 0; s < 4; s++) begin
            in_valid[s] <= 1'b0;
            if (sending && credits[s] > 0 && sent[s] < VECTORS) begin
                in_valid[s]  <= 1'b1;
                in_vector[s] <= {8'(s), 8'(sent[s]), 38'h15_5555_5555};
                in_dest[s]   <= 2'(s + sent[s]);
                credits[s]    = credits[s] - 1;
                sent[s]++;
            end
            if (checking && in_credit[s] === 1'b1) begin
                credits[s]++;
            end
        end
    end

    // Egress held back for a stretch, so that the skid buffers fill
    always @(negedge eclk) begin
        out_ready <= (sending && sent[0] > VECTORS / 2 && sent[0] < VECTORS) ? 4'b0000 : 4'b1111;
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    task automatic register_access(logic [48:0] access);
        int unsigned waited;
        @(negedge rclk);
        reg_write <= access[48];
        reg_addr  <= access[47:32];
        reg_wdata <= access[31:0];
        reg_req   <= 1'b1;
        waited     = 0;
        do begin
            @(negedge rclk);
            waited++;
        end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
        reg_req <= 1'b0;
        if (reg_ack === 1'b1) begin
            acks++;
        end else begin
            failures++;
            $display("XCHECK no reg_ack for address %h within %0d rclk cycles", access[47:32], ACK_TIMEOUT);
        end
        repeat (2) @(negedge rclk);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin : main
        int unsigned delivered;

        checking  = 1'b0;
        sending   = 1'b0;
        failures  = 0;
        samples   = 0;
        acks      = 0;
        tclk      = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 16'h0;
        irst_n    = 1'b0;
        erst_n    = 1'b0;
        rrst_n    = 1'b0;
        out_ready = 4'b1111;
        reg_req   = 1'b0;
        reg_write = 1'b0;
        reg_addr  = 16'h0;
        reg_wdata = 32'h0;
        for (int s = 0; s < 4; s++) begin
            in_valid[s]  = 1'b0;
            in_vector[s] = 54'h0;
            in_dest[s]   = 2'd0;
            credits[s]   = 0;
            sent[s]      = 0;
            transfers[s] = 0;
        end

        fork
            begin
                #(WATCHDOG_NS * 1.0);
                $display("XCHECK FAIL: watchdog after %0d ns", WATCHDOG_NS);
                $fatal(1, "watchdog");
            end
        join_none

        // Each reset held for its minimum length of its own clock
        fork
            begin
                repeat (IRST_MINIMUM) @(posedge iclk);
                @(negedge iclk);
                irst_n = 1'b1;
            end
            begin
                repeat (ERST_MINIMUM) @(posedge eclk);
                @(negedge eclk);
                erst_n = 1'b1;
            end
            begin
                repeat (RRST_MINIMUM) @(posedge rclk);
                @(negedge rclk);
                rrst_n = 1'b1;
            end
        join

        // irst_n is the last to leave, so every reset has acted
        checking = 1'b1;
        repeat (20) @(negedge iclk);
        sending = 1'b1;

        foreach (ACCESS_LIST[i]) begin
            register_access(ACCESS_LIST[i]);
        end

        for (int cycle = 0; cycle < SEND_CYCLES; cycle++) begin
            if (sent[0] == VECTORS && sent[1] == VECTORS && sent[2] == VECTORS && sent[3] == VECTORS) begin
                break;
            end
            @(negedge iclk);
        end
        repeat (DRAIN_CYCLES) @(negedge eclk);
        for (int s = 0; s < 4; s++) begin
            if (sent[s] != VECTORS) begin
                failures++;
                $display("XCHECK source %0d sent %0d of %0d vectors, short of credits", s, sent[s], VECTORS);
            end
        end

        delivered = transfers[0] + transfers[1] + transfers[2] + transfers[3];
        if (delivered != 4 * VECTORS) begin
            failures++;
            $display("XCHECK %0d of %0d vectors delivered", delivered, 4 * VECTORS);
        end
        if (failures == 0) begin
            $display("XCHECK PASS: %0d samples, %0d vectors, %0d register accesses, no unknown output",
                     samples, delivered, acks);
        end else begin
            foreach (unknown_count[name]) begin
                $display("XCHECK %-14s unknown in %0d samples from %0.3f ns to %0.3f ns",
                         name, unknown_count[name], unknown_first[name], unknown_last[name]);
            end
            $display("XCHECK FAIL: %0d faults in %0d samples, %0d vectors, %0d register accesses",
                     failures, samples, delivered, acks);
            $error("unknown outputs after reset");
        end
        $finish;
    end

endmodule
