// ============================================================================
// hvx_dest_queue.v  Two-bank destination queue between clocks
// ============================================================================

module hvx_dest_queue (
    input  wire         write_clock,
    input  wire         write_reset_n,
    input  wire         read_clock,
    input  wire         read_reset_n,
    input  wire         test_enable,
    input  wire         write_gate_enable,
    input  wire         read_gate_enable,
    input  wire [1:0]   write_enable,
    input  wire [13:0]  write_address,
    input  wire [127:0] write_data,
    output wire [15:0]  read_pointer_seen,
    input  wire [35:0]  issued_count,
    output wire [35:0]  issued_count_seen,
    input  wire [1:0]   read_room,
    output wire [1:0]   read_valid,
    output wire [127:0] read_data,
    output wire         merge_gate_enable
);

    // ------------------------------------------------------------------------
    // Write side (iclk)
    // ------------------------------------------------------------------------

    wire write_root_open = ~write_reset_n | ~write_gate_enable | (|write_enable);
    wire write_root_clock;

    hvx_clock_gate u_write_root_gate (
        .clock       (write_clock),
        .enable      (write_root_open),
        .test_enable (test_enable),
        .gated_clock (write_root_clock)
    );

    reg [7:0] write_pointer [0:1];

    always @(posedge write_root_clock) begin
        if (!write_reset_n) begin
            write_pointer[0] <= 8'd0;
            write_pointer[1] <= 8'd0;
        end else begin
            if (write_enable[0])
                write_pointer[0] <= write_pointer[0] + 8'd1;
            if (write_enable[1])
                write_pointer[1] <= write_pointer[1] + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Crossings into eclk
    // ------------------------------------------------------------------------

    // Capture registers in both directions stay ungated and unreset, with
    // nothing between them and their launching registers, so that every
    // sample is a whole value of the other side.
    reg [7:0] write_pointer_capture [0:1];
    reg       gate_enable_capture;

    always @(posedge read_clock) begin
        write_pointer_capture[0] <= write_pointer[0];
        write_pointer_capture[1] <= write_pointer[1];
        gate_enable_capture      <= read_gate_enable;
    end

    assign merge_gate_enable = gate_enable_capture;

    // ------------------------------------------------------------------------
    // Read side (eclk)
    // ------------------------------------------------------------------------

    reg [7:0] read_pointer [0:1];
    reg [1:0] read_issued;

    // The read enable comes straight from the captured write pointer, so a
    // word is read two cycles after its write at the earliest, and a read
    // never meets a write to the same address.
    wire [1:0] read_request;

    assign read_request[0] = read_reset_n & read_room[0] & (write_pointer_capture[0] != read_pointer[0]);
    assign read_request[1] = read_reset_n & read_room[1] & (write_pointer_capture[1] != read_pointer[1]);

    wire read_root_open = ~read_reset_n | ~gate_enable_capture | (|read_request) | (|read_issued);
    wire read_root_clock;

    hvx_clock_gate u_read_root_gate (
        .clock       (read_clock),
        .enable      (read_root_open),
        .test_enable (test_enable),
        .gated_clock (read_root_clock)
    );

    always @(posedge read_root_clock) begin
        if (!read_reset_n) begin
            read_pointer[0] <= 8'd0;
            read_pointer[1] <= 8'd0;
            read_issued     <= 2'd0;
        end else begin
            if (read_request[0])
                read_pointer[0] <= read_pointer[0] + 8'd1;
            if (read_request[1])
                read_pointer[1] <= read_pointer[1] + 8'd1;
            read_issued <= read_request;
        end
    end

    assign read_valid = read_issued;

    // ------------------------------------------------------------------------
    // Crossings into iclk
    // ------------------------------------------------------------------------

    reg [7:0]  read_pointer_capture [0:1];
    reg [35:0] issued_capture;

    always @(posedge write_clock) begin
        read_pointer_capture[0] <= read_pointer[0];
        read_pointer_capture[1] <= read_pointer[1];
        issued_capture          <= issued_count;
    end

    assign read_pointer_seen = {read_pointer_capture[1], read_pointer_capture[0]};
    assign issued_count_seen = issued_capture;

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            wire bank_write_open = ~write_reset_n | write_enable[bank];
            wire bank_read_open  = ~read_reset_n | read_request[bank];
            wire bank_write_clock;
            wire bank_read_clock;

            hvx_clock_gate u_write_gate (
                .clock       (write_root_clock),
                .enable      (bank_write_open),
                .test_enable (test_enable),
                .gated_clock (bank_write_clock)
            );

            hvx_clock_gate u_read_gate (
                .clock       (read_root_clock),
                .enable      (bank_read_open),
                .test_enable (test_enable),
                .gated_clock (bank_read_clock)
            );

            hvx_bank_ram u_ram (
                .wclk          (bank_write_clock),
                .write_enable  (write_enable[bank]),
                .write_address (write_address[7*bank +: 7]),
                .write_data    (write_data[64*bank +: 64]),
                .rclk          (bank_read_clock),
                .read_enable   (read_request[bank]),
                .read_address  (read_pointer[bank][6:0]),
                .read_data     (read_data[64*bank +: 64])
            );
        end
    endgenerate

endmodule
