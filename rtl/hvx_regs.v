// ============================================================================
// hvx_regs.v  Register file and vector counters
// ============================================================================

module hvx_regs #(
    parameter STAGE_DEPTH = 32
) (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         test_enable,
    input  wire         access_valid,
    input  wire         access_write,
    input  wire [15:0]  access_address,
    input  wire [31:0]  access_write_data,
    output reg  [31:0]  access_read_data,
    output wire [23:0]  ingress_limit,
    output wire [143:0] dest_limit,
    output wire [4:0]   gate_enable,
    input  wire [3:0]   overflow_set,
    input  wire [15:0]  count_increment
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------

    localparam [15:0] INGRESS_LIMIT_BASE    = 16'h0000;
    localparam [15:0] DEST_LIMIT_BASE       = 16'h0010;
    localparam [15:0] GATE_ENABLE_ADDRESS   = 16'h0020;
    localparam [15:0] OVERFLOW_ADDRESS      = 16'h0021;
    localparam [15:0] COUNT_BASE            = 16'h0030;

    localparam [5:0]  INGRESS_LIMIT_MAXIMUM = STAGE_DEPTH[5:0];
    localparam [5:0]  INGRESS_LIMIT_RESET   = STAGE_DEPTH[5:0];
    localparam [8:0]  DEST_LIMIT_MAXIMUM    = 9'd256;
    localparam [8:0]  DEST_LIMIT_RESET      = 9'd64;
    localparam [4:0]  GATE_ENABLE_RESET     = 5'h1F;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire write_strobe         = access_valid & access_write;
    wire ingress_limit_select = access_address[15:2] == INGRESS_LIMIT_BASE[15:2];
    wire dest_limit_select    = access_address[15:4] == DEST_LIMIT_BASE[15:4];
    wire gate_enable_select   = access_address == GATE_ENABLE_ADDRESS;
    wire overflow_select      = access_address == OVERFLOW_ADDRESS;
    wire count_select         = access_address[15:4] == COUNT_BASE[15:4];

    // Limit range checks
    wire [5:0] ingress_limit_value = access_write_data[5:0];
    wire [8:0] dest_limit_value    = access_write_data[8:0];
    wire       ingress_limit_legal = (ingress_limit_value != 6'd0) & (ingress_limit_value <= INGRESS_LIMIT_MAXIMUM);
    wire       dest_limit_legal    = (dest_limit_value != 9'd0) & (dest_limit_value <= DEST_LIMIT_MAXIMUM);

    wire ingress_limit_write = write_strobe & ingress_limit_select & ingress_limit_legal;
    wire dest_limit_write    = write_strobe & dest_limit_select & dest_limit_legal;
    wire gate_enable_write   = write_strobe & gate_enable_select;
    wire overflow_write      = write_strobe & overflow_select;
    wire count_write         = write_strobe & count_select;

    // ------------------------------------------------------------------------
    // Ingress limits
    // ------------------------------------------------------------------------

    genvar source;
    generate
        for (source = 0; source < 4; source = source + 1) begin : g_ingress_limit
            localparam [1:0] INDEX = source;

            wire      register_write = ingress_limit_write & (access_address[1:0] == INDEX);
            wire      gate_open      = ~reset_n | register_write;
            wire      register_clock;
            reg [5:0] limit;

            hvx_clock_gate u_gate (
                .clock       (clock),
                .enable      (gate_open),
                .test_enable (test_enable),
                .gated_clock (register_clock)
            );

            always @(posedge register_clock) begin
                if (!reset_n)
                    limit <= INGRESS_LIMIT_RESET;
                else
                    limit <= ingress_limit_value;
            end

            assign ingress_limit[6*source +: 6] = limit;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Destination limits
    // ------------------------------------------------------------------------

    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_dest_limit
            localparam [3:0] INDEX = pair;

            wire      register_write = dest_limit_write & (access_address[3:0] == INDEX);
            wire      gate_open      = ~reset_n | register_write;
            wire      register_clock;
            reg [8:0] limit;

            hvx_clock_gate u_gate (
                .clock       (clock),
                .enable      (gate_open),
                .test_enable (test_enable),
                .gated_clock (register_clock)
            );

            always @(posedge register_clock) begin
                if (!reset_n)
                    limit <= DEST_LIMIT_RESET;
                else
                    limit <= dest_limit_value;
            end

            assign dest_limit[9*pair +: 9] = limit;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Gate enables
    // ------------------------------------------------------------------------

    wire      gate_enable_open = ~reset_n | gate_enable_write;
    wire      gate_enable_clock;
    reg [4:0] gate_enable_bits;

    hvx_clock_gate u_gate_enable_gate (
        .clock       (clock),
        .enable      (gate_enable_open),
        .test_enable (test_enable),
        .gated_clock (gate_enable_clock)
    );

    always @(posedge gate_enable_clock) begin
        if (!reset_n)
            gate_enable_bits <= GATE_ENABLE_RESET;
        else
            gate_enable_bits <= access_write_data[4:0];
    end

    assign gate_enable = gate_enable_bits;

    // ------------------------------------------------------------------------
    // Overflow flags
    // ------------------------------------------------------------------------

    wire [3:0] overflow_clear = overflow_write ? access_write_data[3:0] : 4'd0;
    wire       overflow_open  = ~reset_n | overflow_write | (|overflow_set);
    wire       overflow_clock;
    reg  [3:0] overflow;

    hvx_clock_gate u_overflow_gate (
        .clock       (clock),
        .enable      (overflow_open),
        .test_enable (test_enable),
        .gated_clock (overflow_clock)
    );

    // A drop in the cycle of a clear leaves its bit set
    always @(posedge overflow_clock) begin
        if (!reset_n)
            overflow <= 4'd0;
        else
            overflow <= (overflow & ~overflow_clear) | overflow_set;
    end

    // ------------------------------------------------------------------------
    // Vector counters
    // ------------------------------------------------------------------------

    wire count_root_open = ~reset_n | ~gate_enable_bits[4] | count_write | (|count_increment);
    wire count_root_clock;

    hvx_clock_gate u_count_root_gate (
        .clock       (clock),
        .enable      (count_root_open),
        .test_enable (test_enable),
        .gated_clock (count_root_clock)
    );

    wire [511:0] count_bus;

    // Each leaf gate opens only for a reset, a write or an increment, so an
    // open gate without a reset or write means one more vector.
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_count
            localparam [3:0] INDEX = pair;

            wire       register_write = count_write & (access_address[3:0] == INDEX);
            wire       gate_open      = ~reset_n | register_write | count_increment[pair];
            wire       register_clock;
            reg [31:0] count;

            hvx_clock_gate u_gate (
                .clock       (count_root_clock),
                .enable      (gate_open),
                .test_enable (test_enable),
                .gated_clock (register_clock)
            );

            always @(posedge register_clock) begin
                if (!reset_n)
                    count <= 32'd0;
                else if (register_write)
                    count <= access_write_data;
                else
                    count <= count + 32'd1;
            end

            assign count_bus[32*pair +: 32] = count;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always @(*) begin
        access_read_data = 32'd0;
        if (ingress_limit_select)
            access_read_data[5:0] = ingress_limit[6*access_address[1:0] +: 6];
        else if (dest_limit_select)
            access_read_data[8:0] = dest_limit[9*access_address[3:0] +: 9];
        else if (gate_enable_select)
            access_read_data[4:0] = gate_enable_bits;
        else if (overflow_select)
            access_read_data[3:0] = overflow;
        else if (count_select)
            access_read_data = count_bus[32*access_address[3:0] +: 32];
    end

endmodule
