// ============================================================================
// hvx_allocator.v  Bank allocator and write crossbar
// ============================================================================

module hvx_allocator (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire         gate_enable,
    input  wire [15:0]  request,
    input  wire [215:0] head_vector,
    input  wire [31:0]  head_sequence,
    input  wire [63:0]  read_pointer,
    output wire [15:0]  grant,
    output wire [7:0]   write_enable,
    output wire [55:0]  write_address,
    output wire [511:0] write_data,
    output wire [15:0]  count_increment
);

    // ------------------------------------------------------------------------
    // Root gate
    // ------------------------------------------------------------------------

    wire root_open = ~reset_n | ~gate_enable | (|request) | (|write_enable);
    wire root_clock;

    hvx_clock_gate u_root_gate (
        .clock       (clock),
        .enable      (root_open),
        .test_enable (test_enable),
        .gated_clock (root_clock)
    );

    // ------------------------------------------------------------------------
    // Crossbar inputs
    // ------------------------------------------------------------------------

    // Bank word of each source, with its tag above the vector
    wire [255:0] source_word;

    genvar source;
    generate
        for (source = 0; source < 4; source = source + 1) begin : g_source
            localparam [1:0] INDEX = source;

            assign source_word[64*source +: 64] = {INDEX, head_sequence[8*source +: 8], head_vector[54*source +: 54]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Destinations
    // ------------------------------------------------------------------------

    wire [15:0] dest_grant;

    genvar dest;
    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_dest

            // Requests for this destination
            wire [3:0] requests = {request[12+dest], request[8+dest], request[4+dest], request[dest]};

            // Bank state
            reg [1:0] priority_pointer;
            reg [7:0] grant_pointer [0:1];
            reg [1:0] write_valid;
            reg [1:0] room_one;
            reg [1:0] room_two;
            reg       prefer_bank1;

            // A flag is one cycle old, and a bank written now was granted in
            // the last cycle, so that bank needs room for one more word.
            wire [1:0] bank_free = (write_valid & room_two) | (~write_valid & room_one);
            wire       both_free = bank_free[0] & bank_free[1];
            wire       any_free  = bank_free[0] | bank_free[1];

            // Round-robin search for the first two requesters
            reg [3:0] first_select;
            reg [3:0] second_select;
            reg [1:0] position;
            integer   step;

            always @(*) begin
                first_select  = 4'd0;
                second_select = 4'd0;
                for (step = 0; step < 4; step = step + 1) begin
                    position = priority_pointer + step[1:0];
                    if (requests[position]) begin
                        if (first_select == 4'd0)
                            first_select[position] = 1'b1;
                        else if (second_select == 4'd0)
                            second_select[position] = 1'b1;
                    end
                end
            end

            // Bank choice
            // Whether one or two grants are made depends only on the number
            // of requests, not on who is first, which keeps the pointer and
            // write-enable updates off the round-robin search.
            wire one_request  = |requests;
            wire two_requests = (requests[0] & (requests[1] | requests[2] | requests[3]))
                              | (requests[1] & (requests[2] | requests[3]))
                              | (requests[2] & requests[3]);
            wire first_grant  = reset_n & one_request & any_free;
            wire second_grant = reset_n & two_requests & both_free;
            wire first_bank   = both_free ? prefer_bank1 : bank_free[1];

            wire [3:0] bank0_select = (first_select & {4{first_grant & ~first_bank}}) | (second_select & {4{second_grant & first_bank}});
            wire [3:0] bank1_select = (first_select & {4{first_grant & first_bank}}) | (second_select & {4{second_grant & ~first_bank}});
            wire [1:0] bank_write   = {(first_grant & first_bank) | (second_grant & ~first_bank), (first_grant & ~first_bank) | (second_grant & first_bank)};
            wire [3:0] last_select  = second_grant ? second_select : first_select;

            assign dest_grant[4*dest +: 4] = bank0_select | bank1_select;

            // Priority moves past the last source granted
            reg [1:0] priority_next;

            always @(*) begin
                case (last_select)
                    4'b0001: priority_next = 2'd1;
                    4'b0010: priority_next = 2'd2;
                    4'b0100: priority_next = 2'd3;
                    default: priority_next = 2'd0;
                endcase
            end

            // Crossbar
            wire [63:0] bank0_word = (source_word[63:0]    & {64{bank0_select[0]}})
                                   | (source_word[127:64]  & {64{bank0_select[1]}})
                                   | (source_word[191:128] & {64{bank0_select[2]}})
                                   | (source_word[255:192] & {64{bank0_select[3]}});
            wire [63:0] bank1_word = (source_word[63:0]    & {64{bank1_select[0]}})
                                   | (source_word[127:64]  & {64{bank1_select[1]}})
                                   | (source_word[191:128] & {64{bank1_select[2]}})
                                   | (source_word[255:192] & {64{bank1_select[3]}});

            // Control registers
            always @(posedge root_clock) begin
                if (!reset_n) begin
                    priority_pointer <= 2'd0;
                    grant_pointer[0] <= 8'd0;
                    grant_pointer[1] <= 8'd0;
                    write_valid      <= 2'd0;
                end else begin
                    if (first_grant)
                        priority_pointer <= priority_next;
                    if (bank_write[0])
                        grant_pointer[0] <= grant_pointer[0] + 8'd1;
                    if (bank_write[1])
                        grant_pointer[1] <= grant_pointer[1] + 8'd1;
                    write_valid <= bank_write;
                end
            end

            // Occupancy flags
            wire [7:0] occupancy0 = grant_pointer[0] - read_pointer[16*dest +: 8];
            wire [7:0] occupancy1 = grant_pointer[1] - read_pointer[16*dest+8 +: 8];

            // Ungated, because the read pointers move while no source requests
            always @(posedge clock) begin
                if (!reset_n) begin
                    room_one     <= 2'd0;
                    room_two     <= 2'd0;
                    prefer_bank1 <= 1'b0;
                end else begin
                    room_one[0]  <= ~occupancy0[7];
                    room_one[1]  <= ~occupancy1[7];
                    room_two[0]  <= ~occupancy0[7] & (occupancy0[6:0] != 7'h7F);
                    room_two[1]  <= ~occupancy1[7] & (occupancy1[6:0] != 7'h7F);
                    prefer_bank1 <= occupancy1 < occupancy0;
                end
            end

            // Bank write registers
            wire [1:0] word_open = {2{~reset_n}} | ({2{|requests}} & bank_free);

            wire       bank0_clock;
            wire       bank1_clock;
            reg [63:0] bank0_data;
            reg [63:0] bank1_data;
            reg [6:0]  bank0_address;
            reg [6:0]  bank1_address;

            hvx_clock_gate u_bank0_gate (
                .clock       (root_clock),
                .enable      (word_open[0]),
                .test_enable (test_enable),
                .gated_clock (bank0_clock)
            );

            hvx_clock_gate u_bank1_gate (
                .clock       (root_clock),
                .enable      (word_open[1]),
                .test_enable (test_enable),
                .gated_clock (bank1_clock)
            );

            always @(posedge bank0_clock) begin
                bank0_data    <= bank0_word;
                bank0_address <= grant_pointer[0][6:0];
            end

            always @(posedge bank1_clock) begin
                bank1_data    <= bank1_word;
                bank1_address <= grant_pointer[1][6:0];
            end

            assign write_enable[2*dest +: 2]      = write_valid;
            assign write_address[14*dest +: 14]   = {bank1_address, bank0_address};
            assign write_data[128*dest +: 128]    = {bank1_data, bank0_data};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grants and counter pulses
    // ------------------------------------------------------------------------

    // dest_grant is indexed 4*dest+source, the outputs 4*source+dest
    wire [15:0] pair_grant;

    generate
        for (source = 0; source < 4; source = source + 1) begin : g_grant
            for (dest = 0; dest < 4; dest = dest + 1) begin : g_pair
                assign pair_grant[4*source+dest] = dest_grant[4*dest+source];
            end
        end
    endgenerate

    reg [15:0] increment;

    always @(posedge root_clock) begin
        if (!reset_n)
            increment <= 16'd0;
        else
            increment <= pair_grant;
    end

    assign grant           = pair_grant;
    assign count_increment = increment;

endmodule
