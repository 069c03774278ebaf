// ============================================================================
// hvx_merge.v  Egress order merge and output skid buffer
// ============================================================================

module hvx_merge (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire         gate_enable,
    input  wire [1:0]   read_valid,
    input  wire [127:0] read_data,
    output wire [1:0]   read_room,
    output wire [35:0]  issued_count,
    output wire         out_valid,
    output wire [53:0]  out_vector,
    output wire [1:0]   out_source,
    input  wire         out_ready
);

    // ------------------------------------------------------------------------
    // Root gate
    // ------------------------------------------------------------------------

    wire [1:0] head_valid;
    reg        skid_valid;

    wire root_open = ~reset_n | ~gate_enable | (|read_valid) | (|head_valid) | skid_valid;
    wire root_clock;

    hvx_clock_gate u_root_gate (
        .clock       (clock),
        .enable      (root_open),
        .test_enable (test_enable),
        .gated_clock (root_clock)
    );

    // ------------------------------------------------------------------------
    // Expected sequences
    // ------------------------------------------------------------------------

    // Issued counts double as the expected-sequence table. The low byte of a
    // source's count is the sequence of its next vector.
    reg  [8:0]  issued [0:3];
    wire [31:0] expected;
    wire [31:0] expected_next;

    genvar source;
    generate
        for (source = 0; source < 4; source = source + 1) begin : g_expected
            assign expected[8*source +: 8]      = issued[source][7:0];
            assign expected_next[8*source +: 8] = issued[source][7:0] + 8'd1;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Prefetch
    // ------------------------------------------------------------------------

    wire [1:0]   pick;
    wire [3:0]   issue;
    wire [111:0] head_word;
    wire [7:0]   head_source;
    wire [1:0]   head_match;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank

            // Rotating one-hot slots and stored word count
            reg [1:0] count;
            reg [2:0] write_slot;
            reg [2:0] head_slot;

            always @(posedge root_clock) begin
                if (!reset_n) begin
                    count      <= 2'd0;
                    write_slot <= 3'b001;
                    head_slot  <= 3'b001;
                end else begin
                    count <= count + {1'b0, read_valid[bank]} - {1'b0, pick[bank]};
                    if (read_valid[bank])
                        write_slot <= {write_slot[1:0], write_slot[2]};
                    if (pick[bank])
                        head_slot <= {head_slot[1:0], head_slot[2]};
                end
            end

            // A read in flight needs a free entry when it lands, and the pick
            // of this cycle is not counted, so the room stays off the loop.
            assign read_room[bank]  = ~count[1] | (~count[0] & ~read_valid[bank]);
            assign head_valid[bank] = count != 2'd0;

            // Entries load the macro output directly
            wire [191:0] entry_bus;

            genvar slot;
            for (slot = 0; slot < 3; slot = slot + 1) begin : g_entry
                wire       entry_open = ~reset_n | (read_valid[bank] & write_slot[slot]);
                wire       entry_clock;
                reg [63:0] data;

                hvx_clock_gate u_gate (
                    .clock       (root_clock),
                    .enable      (entry_open),
                    .test_enable (test_enable),
                    .gated_clock (entry_clock)
                );

                always @(posedge entry_clock) begin
                    data <= read_data[64*bank +: 64];
                end

                assign entry_bus[64*slot +: 64] = data;
            end

            // Head source and vector
            wire [55:0] slot0_word = {entry_bus[63:62], entry_bus[53:0]};
            wire [55:0] slot1_word = {entry_bus[127:126], entry_bus[117:64]};
            wire [55:0] slot2_word = {entry_bus[191:190], entry_bus[181:128]};

            assign head_word[56*bank +: 56] = (slot0_word & {56{head_slot[0]}})
                                            | (slot1_word & {56{head_slot[1]}})
                                            | (slot2_word & {56{head_slot[2]}});

            // Candidate heads behind the head and landing
            wire [2:0] next_slot = {head_slot[1:0], head_slot[2]};
            wire [9:0] next_tag    = (entry_bus[63:54]   & {10{next_slot[0]}})
                                   | (entry_bus[127:118] & {10{next_slot[1]}})
                                   | (entry_bus[191:182] & {10{next_slot[2]}});
            wire [9:0] landing_tag = read_data[64*bank+54 +: 10];

            wire [3:0] next_source    = 4'd1 << next_tag[9:8];
            wire [3:0] landing_source = 4'd1 << landing_tag[9:8];

            // Head tag copy and its match flag
            reg [3:0] tag_source;
            reg [7:0] tag_sequence;
            reg       match;

            // Each candidate is compared against its source's expected
            // sequence as it stands and as it will be after a pick of that
            // source, so the pick only selects a flag for the next cycle.
            wire [7:0] head_expected_next    = (expected_next[7:0]   & {8{tag_source[0]}})
                                             | (expected_next[15:8]  & {8{tag_source[1]}})
                                             | (expected_next[23:16] & {8{tag_source[2]}})
                                             | (expected_next[31:24] & {8{tag_source[3]}});
            wire [7:0] next_expected         = (expected[7:0]        & {8{next_source[0]}})
                                             | (expected[15:8]       & {8{next_source[1]}})
                                             | (expected[23:16]      & {8{next_source[2]}})
                                             | (expected[31:24]      & {8{next_source[3]}});
            wire [7:0] next_expected_next    = (expected_next[7:0]   & {8{next_source[0]}})
                                             | (expected_next[15:8]  & {8{next_source[1]}})
                                             | (expected_next[23:16] & {8{next_source[2]}})
                                             | (expected_next[31:24] & {8{next_source[3]}});
            wire [7:0] landing_expected      = (expected[7:0]        & {8{landing_source[0]}})
                                             | (expected[15:8]       & {8{landing_source[1]}})
                                             | (expected[23:16]      & {8{landing_source[2]}})
                                             | (expected[31:24]      & {8{landing_source[3]}});
            wire [7:0] landing_expected_next = (expected_next[7:0]   & {8{landing_source[0]}})
                                             | (expected_next[15:8]  & {8{landing_source[1]}})
                                             | (expected_next[23:16] & {8{landing_source[2]}})
                                             | (expected_next[31:24] & {8{landing_source[3]}});

            wire head_match_next    = tag_sequence == head_expected_next;
            wire next_match         = next_tag[7:0] == next_expected;
            wire next_match_next    = next_tag[7:0] == next_expected_next;
            wire landing_match      = landing_tag[7:0] == landing_expected;
            wire landing_match_next = landing_tag[7:0] == landing_expected_next;

            // After a pick here the issued source is this head's own
            wire next_same    = |(next_source & tag_source);
            wire landing_same = |(landing_source & tag_source);

            wire [3:0] pop_source   = count[1] ? next_source : landing_source;
            wire [7:0] pop_sequence = count[1] ? next_tag[7:0] : landing_tag[7:0];
            wire       pop_match    = count[1] ? (next_same ? next_match_next : next_match)
                                               : (landing_same ? landing_match_next : landing_match);

            // Without a pick here, the issued source is the other bank's
            wire head_hit    = |(issue & tag_source);
            wire landing_hit = |(issue & landing_source);

            wire [3:0] stay_source   = head_valid[bank] ? tag_source : landing_source;
            wire [7:0] stay_sequence = head_valid[bank] ? tag_sequence : landing_tag[7:0];
            wire       stay_match    = head_valid[bank] ? (head_hit ? head_match_next : match)
                                                        : (landing_hit ? landing_match_next : landing_match);

            always @(posedge root_clock) begin
                tag_source   <= pick[bank] ? pop_source : stay_source;
                tag_sequence <= pick[bank] ? pop_sequence : stay_sequence;
                match        <= pick[bank] ? pop_match : stay_match;
            end

            assign head_source[4*bank +: 4] = tag_source;
            assign head_match[bank]         = match;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pick
    // ------------------------------------------------------------------------

    reg last_bank;

    wire [1:0] eligible = head_valid & head_match & {2{~skid_valid}};

    // Alternate when both banks are eligible
    wire        any_pick    = eligible[0] | eligible[1];
    wire        pick_bank   = (eligible[0] & eligible[1]) ? ~last_bank : eligible[1];
    wire [3:0]  pick_source = pick_bank ? head_source[7:4] : head_source[3:0];
    wire [55:0] pick_word   = pick_bank ? head_word[111:56] : head_word[55:0];

    assign pick[0] = any_pick & ~pick_bank;
    assign pick[1] = any_pick & pick_bank;
    assign issue   = pick_source & {4{any_pick}};

    integer index;

    always @(posedge root_clock) begin
        if (!reset_n) begin
            for (index = 0; index < 4; index = index + 1)
                issued[index] <= 9'd0;
            last_bank <= 1'b0;
        end else begin
            for (index = 0; index < 4; index = index + 1)
                if (issue[index])
                    issued[index] <= issued[index] + 9'd1;
            if (any_pick)
                last_bank <= pick_bank;
        end
    end

    assign issued_count = {issued[3], issued[2], issued[1], issued[0]};

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    reg         output_valid;
    reg  [55:0] output_word;
    reg  [55:0] skid_word;

    wire output_free = ~output_valid | out_ready;
    wire output_load = output_free & (skid_valid | any_pick);
    wire skid_load   = any_pick & ~output_free;

    always @(posedge root_clock) begin
        if (!reset_n)
            skid_valid <= 1'b0;
        else
            skid_valid <= (skid_valid | any_pick) & ~output_free;
    end

    wire skid_open = ~reset_n | skid_load;
    wire skid_clock;

    hvx_clock_gate u_skid_gate (
        .clock       (root_clock),
        .enable      (skid_open),
        .test_enable (test_enable),
        .gated_clock (skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_word <= pick_word;
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // The valid register takes the same gate cell as the word register, with
    // its enable tied high, so both see one clock delay.
    wire port_clock;

    (* dont_touch = "true", keep = "true" *)
    hvx_clock_gate u_port_gate (
        .clock       (clock),
        .enable      (1'b1),
        .test_enable (test_enable),
        .gated_clock (port_clock)
    );

    wire output_open = ~reset_n | output_load;
    wire output_clock;

    hvx_clock_gate u_port_data_gate (
        .clock       (clock),
        .enable      (output_open),
        .test_enable (test_enable),
        .gated_clock (output_clock)
    );

    always @(posedge port_clock) begin
        if (!reset_n)
            output_valid <= 1'b0;
        else
            output_valid <= ~output_free | skid_valid | any_pick;
    end

    // The source field is reset so that no control output is unknown after
    // reset. The vector field is read only with out_valid.
    always @(posedge output_clock) begin
        if (!reset_n)
            output_word[55:54] <= 2'b00;
        else
            output_word[55:54] <= skid_valid ? skid_word[55:54] : pick_word[55:54];
    end

    always @(posedge output_clock) begin
        output_word[53:0] <= skid_valid ? skid_word[53:0] : pick_word[53:0];
    end

    assign out_valid  = output_valid;
    assign out_vector = output_word[53:0];
    assign out_source = output_word[55:54];

endmodule
