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
    // Prefetch
    // ------------------------------------------------------------------------

    wire [1:0]   pick;
    wire [127:0] head_word;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank

            // Slots are one-hot and rotate; the count covers stored words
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

            assign head_word[64*bank +: 64] = (entry_bus[63:0]    & {64{head_slot[0]}})
                                            | (entry_bus[127:64]  & {64{head_slot[1]}})
                                            | (entry_bus[191:128] & {64{head_slot[2]}});
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pick
    // ------------------------------------------------------------------------

    // Issued counts double as the expected-sequence table: the low byte of a
    // source's count is the sequence of its next vector.
    reg [8:0] issued [0:3];
    reg       last_bank;

    wire [1:0] source0   = head_word[63:62];
    wire [1:0] source1   = head_word[127:126];
    wire [7:0] sequence0 = head_word[61:54];
    wire [7:0] sequence1 = head_word[125:118];

    wire [7:0] expected0 = issued[source0][7:0];
    wire [7:0] expected1 = issued[source1][7:0];

    wire [1:0] eligible;

    assign eligible[0] = head_valid[0] & ~skid_valid & (sequence0 == expected0);
    assign eligible[1] = head_valid[1] & ~skid_valid & (sequence1 == expected1);

    // Both eligible: take the bank not taken last
    wire       any_pick    = eligible[0] | eligible[1];
    wire       pick_bank   = (eligible[0] & eligible[1]) ? ~last_bank : eligible[1];
    wire [1:0] pick_source = pick_bank ? source1 : source0;
    wire [55:0] pick_word  = pick_bank ? {source1, head_word[117:64]} : {source0, head_word[53:0]};

    assign pick[0] = any_pick & ~pick_bank;
    assign pick[1] = any_pick & pick_bank;

    integer source;

    always @(posedge root_clock) begin
        if (!reset_n) begin
            for (source = 0; source < 4; source = source + 1)
                issued[source] <= 9'd0;
            last_bank <= 1'b0;
        end else if (any_pick) begin
            issued[pick_source] <= issued[pick_source] + 9'd1;
            last_bank           <= pick_bank;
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

    always @(posedge output_clock) begin
        output_word <= skid_valid ? skid_word : pick_word;
    end

    assign out_valid  = output_valid;
    assign out_vector = output_word[53:0];
    assign out_source = output_word[55:54];

endmodule
