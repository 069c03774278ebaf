// ============================================================================
// hvx_stager.v  Ingress staging FIFO with credit return
// ============================================================================

module hvx_stager #(
    parameter STAGE_DEPTH = 32
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        queue_reset_n,
    input  wire        test_enable,
    input  wire        gate_enable,
    input  wire        in_valid,
    input  wire [53:0] in_vector,
    input  wire [1:0]  in_dest,
    output wire        in_credit,
    input  wire [5:0]  ingress_limit,
    input  wire [35:0] dest_limit,
    input  wire [35:0] issued_count,
    input  wire [3:0]  dest_grant,
    output wire [3:0]  head_request,
    output wire [53:0] head_vector,
    output wire [7:0]  head_sequence,
    output wire        overflow_set
);

    // The registered head holds one vector, so the array holds one fewer
    localparam integer ENTRIES    = STAGE_DEPTH - 1;
    localparam [4:0]   FULL_COUNT = ENTRIES[4:0];
    localparam [4:0]   LAST_ENTRY = FULL_COUNT - 5'd1;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // The valid and credit registers take the same gate cell as the data
    // register, with its enable tied high, so all three see one clock delay.
    wire port_clock;

    (* dont_touch = "true", keep = "true" *)
    hvx_clock_gate u_port_gate (
        .clock       (clock),
        .enable      (1'b1),
        .test_enable (test_enable),
        .gated_clock (port_clock)
    );

    wire input_open = ~reset_n | in_valid;
    wire input_clock;

    hvx_clock_gate u_port_data_gate (
        .clock       (clock),
        .enable      (input_open),
        .test_enable (test_enable),
        .gated_clock (input_clock)
    );

    reg        input_valid;
    reg        credit;
    reg [55:0] input_data;

    always @(posedge input_clock) begin
        input_data <= {in_dest, in_vector};
    end

    // Credit decision, on the count of the ingress credit state below
    reg  [5:0] credit_held;
    wire       credit_issue;

    always @(posedge port_clock) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
            credit      <= 1'b0;
        end else begin
            input_valid <= in_valid;
            credit      <= credit_issue;
        end
    end

    assign in_credit = credit;

    // ------------------------------------------------------------------------
    // Root gate
    // ------------------------------------------------------------------------

    reg  head_valid;
    wire root_open = ~reset_n | ~queue_reset_n | ~gate_enable | input_valid | head_valid;
    wire root_clock;

    hvx_clock_gate u_root_gate (
        .clock       (clock),
        .enable      (root_open),
        .test_enable (test_enable),
        .gated_clock (root_clock)
    );

    // ------------------------------------------------------------------------
    // FIFO control
    // ------------------------------------------------------------------------

    reg [4:0] fifo_count;
    reg [4:0] write_pointer;
    reg [4:0] read_pointer;

    wire fifo_empty = fifo_count == 5'd0;
    wire fifo_full  = fifo_count == FULL_COUNT;
    wire drop       = input_valid & fifo_full;

    // Data goes into the write entry whenever the FIFO has room, and only a
    // push moves the pointer. A bypassed vector leaves a harmless copy.
    wire fifo_write = input_valid & ~fifo_full;

    // A grant arrives late, so each step is worked out for both of its
    // values and the grant only selects. A stored vector implies a valid
    // head, so nothing leaves the FIFO without a grant.
    wire       grant        = |dest_grant;
    wire       hold_push    = fifo_write & (head_valid | ~fifo_empty);
    wire       grant_push   = fifo_write & ~fifo_empty;
    wire       grant_pop    = ~fifo_empty;
    wire [4:0] hold_count   = fifo_count + {4'd0, hold_push};
    wire [4:0] grant_count  = fifo_count + {4'd0, grant_push} - {4'd0, grant_pop};
    wire       fifo_push    = grant ? grant_push : hold_push;
    wire       head_load    = (~head_valid | grant) & (~fifo_empty | input_valid);

    wire [4:0] write_pointer_next = (write_pointer == LAST_ENTRY) ? 5'd0 : write_pointer + 5'd1;
    wire [4:0] read_pointer_next  = (read_pointer == LAST_ENTRY) ? 5'd0 : read_pointer + 5'd1;

    always @(posedge root_clock) begin
        if (!reset_n) begin
            fifo_count    <= 5'd0;
            write_pointer <= 5'd0;
            read_pointer  <= 5'd0;
            head_valid    <= 1'b0;
        end else begin
            fifo_count <= grant ? grant_count : hold_count;
            if (fifo_push)
                write_pointer <= write_pointer_next;
            if (grant & grant_pop)
                read_pointer <= read_pointer_next;
            head_valid <= ~fifo_empty | input_valid | (head_valid & ~grant);
        end
    end

    assign overflow_set = drop;

    // ------------------------------------------------------------------------
    // FIFO entries
    // ------------------------------------------------------------------------

    // Padded to the pointer's full range so that no read index is out of
    // range. The pad entry is never addressed, because the pointer wraps at
    // the last entry.
    wire [56*32-1:0] fifo_bus;

    assign fifo_bus[56*32-1:56*ENTRIES] = {56*(32-ENTRIES){1'b0}};

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            localparam [4:0] INDEX = entry;

            wire       entry_open = ~reset_n | (fifo_write & (write_pointer == INDEX));
            wire       entry_clock;
            reg [55:0] data;

            hvx_clock_gate u_gate (
                .clock       (root_clock),
                .enable      (entry_open),
                .test_enable (test_enable),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= input_data;
            end

            assign fifo_bus[56*entry +: 56] = data;
        end
    endgenerate

    wire [55:0] fifo_head = fifo_bus[56*read_pointer +: 56];

    // ------------------------------------------------------------------------
    // Head register
    // ------------------------------------------------------------------------

    wire [55:0] head_source = fifo_empty ? input_data : fifo_head;
    wire        head_open   = ~reset_n | head_load;
    wire        head_clock;

    hvx_clock_gate u_head_gate (
        .clock       (root_clock),
        .enable      (head_open),
        .test_enable (test_enable),
        .gated_clock (head_clock)
    );

    reg [53:0] head_data;
    reg [3:0]  head_dest;

    always @(posedge head_clock) begin
        head_data <= head_source[53:0];
        head_dest <= 4'd1 << head_source[55:54];
    end

    assign head_vector = head_data;

    // ------------------------------------------------------------------------
    // Destination credits and sequences
    // ------------------------------------------------------------------------

    // Grant counts and room flags are in the queue-side reset. The sequence
    // stamped at a grant is the low byte of its destination's grant count.
    // Each flag is one cycle old, so the grant of the last cycle picks the
    // flag that leaves room for it.
    wire [31:0] dest_sequence;
    wire [3:0]  room_one;
    wire [3:0]  room_two;
    wire [3:0]  granted_last;

    wire [3:0] credit_ok = (granted_last & room_two) | (~granted_last & room_one);

    genvar dest;
    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_dest
            reg [8:0] count;
            reg       fits_one;
            reg       fits_two;
            reg       granted;

            wire [8:0] limit       = dest_limit[9*dest +: 9];
            wire [8:0] outstanding = count - issued_count[9*dest +: 9];

            always @(posedge root_clock) begin
                if (!queue_reset_n) begin
                    count    <= 9'd0;
                    fits_one <= 1'b0;
                    fits_two <= 1'b0;
                    granted  <= 1'b0;
                end else begin
                    if (dest_grant[dest])
                        count    <= count + 9'd1;
                    fits_one <= outstanding < limit;
                    fits_two <= (outstanding + 9'd1) < limit;
                    granted  <= dest_grant[dest];
                end
            end

            assign dest_sequence[8*dest +: 8] = count[7:0];
            assign room_one[dest]             = fits_one;
            assign room_two[dest]             = fits_two;
            assign granted_last[dest]         = granted;
        end
    endgenerate

    assign head_request  = head_dest & credit_ok & {4{head_valid}};
    assign head_sequence = (dest_sequence[7:0]   & {8{head_dest[0]}})
                         | (dest_sequence[15:8]  & {8{head_dest[1]}})
                         | (dest_sequence[23:16] & {8{head_dest[2]}})
                         | (dest_sequence[31:24] & {8{head_dest[3]}});

    // ------------------------------------------------------------------------
    // Ingress credit state
    // ------------------------------------------------------------------------

    // credit_held counts credits at the pipe plus vectors held here. A vector
    // that arrives while the pipe holds no credit is counted as held, so a
    // pipe that breaks the credit rule cannot leave the count short. Such a
    // vector enters credit_held at the edge that ends its cycle in the input
    // register, so the credit decision of that cycle adds it.
    reg  [5:0] pipe_credits;
    wire       pipe_has_credit = pipe_credits != 6'd0;
    wire       spent_credit    = input_valid & pipe_has_credit;
    wire       unpaid_arrival  = input_valid & ~pipe_has_credit;

    assign credit_issue = ({1'b0, credit_held} + {6'd0, unpaid_arrival}) < {1'b0, ingress_limit};

    wire [5:0] held_base       = credit_held + {5'd0, credit_issue} + {5'd0, unpaid_arrival} - {5'd0, drop};
    wire [5:0] held_granted    = held_base - 6'd1;

    always @(posedge clock) begin
        if (!reset_n) begin
            pipe_credits <= 6'd0;
            credit_held  <= 6'd0;
        end else begin
            pipe_credits <= pipe_credits + {5'd0, credit_issue} - {5'd0, spent_credit};
            credit_held  <= grant ? held_granted : held_base;
        end
    end

endmodule
