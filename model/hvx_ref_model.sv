// ============================================================================
// hvx_ref_model.sv  Transaction-level reference model of the exchanger
// ============================================================================

package hvx_ref_model_pkg;

    // Register map
    localparam bit [15:0]   ADDRESS_INGRESS_LIMIT = 16'h0000;
    localparam bit [15:0]   ADDRESS_DEST_LIMIT    = 16'h0010;
    localparam bit [15:0]   ADDRESS_GATE_ENABLE   = 16'h0020;
    localparam bit [15:0]   ADDRESS_OVERFLOW      = 16'h0021;
    localparam bit [15:0]   ADDRESS_COUNT         = 16'h0030;

    // Reset values and bounds
    localparam int unsigned DEST_LIMIT_RESET      = 64;
    localparam int unsigned DEST_LIMIT_MAXIMUM    = 256;
    localparam bit [4:0]    GATE_ENABLE_RESET     = 5'h1F;
    localparam int unsigned STAGE_DEPTH_MINIMUM   = 20;
    localparam int unsigned STAGE_DEPTH_MAXIMUM   = 32;

    // One expected vector of a source and destination stream
    typedef struct packed {
        bit        droppable;
        bit [31:0] serial;
        bit [53:0] vector;
    } entry_t;

    class hvx_ref_model;

        int unsigned stage_depth;

        // Register file
        int unsigned ingress_limit [4];
        int unsigned dest_limit    [4][4];
        bit [4:0]    gate_enable;
        bit [3:0]    overflow;
        bit [31:0]   count         [4][4];

        // Streams
        entry_t      expected      [4][4][$];
        int unsigned serial_next   [4][4];
        int unsigned accepted      [4][4];
        int unsigned delivered     [4][4];
        int unsigned lost          [4][4];
        int unsigned dropped       [4];
        string       last_error;

        function new(int unsigned depth);
            stage_depth = depth;
            reset_registers();
            for (int s = 0; s < 4; s++) begin
                dropped[s] = 0;
                for (int d = 0; d < 4; d++) begin
                    expected[s][d].delete();
                    serial_next[s][d] = 0;
                    accepted[s][d]    = 0;
                    delivered[s][d]   = 0;
                    lost[s][d]        = 0;
                end
            end
            last_error = "";
        endfunction

        // --------------------------------------------------------------------
        // Resets
        // --------------------------------------------------------------------

        function void reset_registers();
            for (int s = 0; s < 4; s++) begin
                ingress_limit[s] = stage_depth;
                for (int d = 0; d < 4; d++) begin
                    dest_limit[s][d] = DEST_LIMIT_RESET;
                    count[s][d]      = 0;
                end
            end
            gate_enable = GATE_ENABLE_RESET;
            overflow    = 4'h0;
        endfunction

        // irst_n clears every vector held in the block
        function void flush_streams();
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    lost[s][d] += expected[s][d].size();
                    expected[s][d].delete();
                end
            end
        endfunction

        // An egress reset may lose an older prefix of each stream
        function void mark_droppable(int s, int d, int unsigned how_many);
            for (int i = 0; i < expected[s][d].size() && i < how_many; i++) begin
                expected[s][d][i].droppable = 1'b1;
            end
        endfunction

        function void mark_all_droppable();
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    mark_droppable(s, d, expected[s][d].size());
                end
            end
        endfunction

        // Droppable entries left over once every later vector is out
        function void retire_droppable();
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    while (expected[s][d].size() > 0 && expected[s][d][0].droppable) begin
                        void'(expected[s][d].pop_front());
                        lost[s][d]++;
                    end
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // Vectors
        // --------------------------------------------------------------------

        function int unsigned accept(int s, int d, bit [53:0] vector);
            entry_t entry;
            entry.droppable = 1'b0;
            entry.serial    = serial_next[s][d];
            entry.vector    = vector;
            expected[s][d].push_back(entry);
            serial_next[s][d]++;
            accepted[s][d]++;
            count[s][d]++;
            return entry.serial;
        endfunction

        function void drop(int s);
            overflow[s] = 1'b1;
            dropped[s]++;
        endfunction

        // Checks one egress transfer; returns 0 and sets last_error on a fault
        function bit deliver(int d, int s, bit [53:0] vector);
            int found;
            found = -1;
            for (int i = 0; i < expected[s][d].size(); i++) begin
                if (expected[s][d][i].vector == vector) begin
                    found = i;
                    break;
                end
                if (!expected[s][d][i].droppable) begin
                    break;
                end
            end
            if (found < 0) begin
                last_error = describe_fault(d, s, vector);
                return 1'b0;
            end
            for (int i = 0; i < found; i++) begin
                void'(expected[s][d].pop_front());
                lost[s][d]++;
            end
            void'(expected[s][d].pop_front());
            delivered[s][d]++;
            return 1'b1;
        endfunction

        function string describe_fault(int d, int s, bit [53:0] vector);
            string text;
            if (expected[s][d].size() == 0) begin
                text = $sformatf("destination %0d source %0d: vector %h not outstanding (duplicate or never sent)",
                                 d, s, vector);
            end else begin
                text = $sformatf("destination %0d source %0d: got %h, expected serial %0d vector %h",
                                 d, s, vector, expected[s][d][0].serial, expected[s][d][0].vector);
            end
            for (int other_source = 0; other_source < 4; other_source++) begin
                for (int other_dest = 0; other_dest < 4; other_dest++) begin
                    for (int i = 0; i < expected[other_source][other_dest].size(); i++) begin
                        if (expected[other_source][other_dest][i].vector == vector) begin
                            text = {text, $sformatf("; it is serial %0d of source %0d to destination %0d, position %0d",
                                                    expected[other_source][other_dest][i].serial,
                                                    other_source, other_dest, i)};
                        end
                    end
                end
            end
            return text;
        endfunction

        function int unsigned outstanding(int s, int d);
            return expected[s][d].size();
        endfunction

        function int unsigned outstanding_required();
            int unsigned total;
            total = 0;
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    for (int i = 0; i < expected[s][d].size(); i++) begin
                        if (!expected[s][d][i].droppable) begin
                            total++;
                        end
                    end
                end
            end
            return total;
        endfunction

        function int unsigned outstanding_total();
            int unsigned total;
            total = 0;
            for (int s = 0; s < 4; s++) begin
                for (int d = 0; d < 4; d++) begin
                    total += expected[s][d].size();
                end
            end
            return total;
        endfunction

        // --------------------------------------------------------------------
        // Registers
        // --------------------------------------------------------------------

        function bit is_mapped(bit [15:0] address);
            return (address <= 16'h0003) ||
                   (address >= 16'h0010 && address <= 16'h001F) ||
                   (address == ADDRESS_GATE_ENABLE) ||
                   (address == ADDRESS_OVERFLOW) ||
                   (address >= 16'h0030 && address <= 16'h003F);
        endfunction

        function bit is_count(bit [15:0] address);
            return address >= 16'h0030 && address <= 16'h003F;
        endfunction

        // Unlisted bits ignore writes, so the range check sees the field alone
        function void write_register(bit [15:0] address, bit [31:0] data);
            int unsigned field;
            if (address <= 16'h0003) begin
                field = data[5:0];
                if (field >= 1 && field <= stage_depth) begin
                    ingress_limit[address[1:0]] = field;
                end
            end else if (address >= 16'h0010 && address <= 16'h001F) begin
                field = data[8:0];
                if (field >= 1 && field <= DEST_LIMIT_MAXIMUM) begin
                    dest_limit[address[3:2]][address[1:0]] = field;
                end
            end else if (address == ADDRESS_GATE_ENABLE) begin
                gate_enable = data[4:0];
            end else if (address == ADDRESS_OVERFLOW) begin
                overflow = overflow & ~data[3:0];
            end else if (is_count(address)) begin
                count[address[3:2]][address[1:0]] = data;
            end
        endfunction

        function bit [31:0] read_register(bit [15:0] address);
            if (address <= 16'h0003) begin
                return ingress_limit[address[1:0]];
            end else if (address >= 16'h0010 && address <= 16'h001F) begin
                return dest_limit[address[3:2]][address[1:0]];
            end else if (address == ADDRESS_GATE_ENABLE) begin
                return {27'd0, gate_enable};
            end else if (address == ADDRESS_OVERFLOW) begin
                return {28'd0, overflow};
            end else if (is_count(address)) begin
                return count[address[3:2]][address[1:0]];
            end
            return 32'd0;
        endfunction

    endclass

endpackage
