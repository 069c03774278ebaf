// ============================================================================
// hvx_reg_bridge.v  Register port handshake from rclk to iclk
// ============================================================================

module hvx_reg_bridge (
    input  wire        rclk,
    input  wire        rclk_reset_n,
    input  wire        iclk,
    input  wire        iclk_reset_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output wire        access_valid,
    output reg         access_write,
    output reg  [15:0] access_address,
    output reg  [31:0] access_write_data,
    input  wire [31:0] access_read_data
);

    // ------------------------------------------------------------------------
    // Register port side (rclk)
    // ------------------------------------------------------------------------

    reg        request_level;
    reg        held_write;
    reg [15:0] held_address;
    reg [31:0] held_write_data;
    reg        acknowledge_level;
    reg [31:0] read_data;
    wire       acknowledge_synced;

    hvx_sync u_acknowledge_sync (
        .clock    (rclk),
        .data_in  (acknowledge_level),
        .data_out (acknowledge_synced)
    );

    // A new request waits for the previous acknowledge to fall. This also
    // keeps a stale acknowledge from the time before rrst_n out of a new
    // request, because the synchroniser is not reset. The reg_ack cycle is
    // excluded as well, because an acknowledge cut short by irst_n can
    // already be low while the requester still holds the old request.
    wire request_start = reg_req & ~request_level & ~acknowledge_synced & ~reg_ack;
    wire request_done  = request_level & acknowledge_synced;

    always @(posedge rclk) begin
        if (!rclk_reset_n)
            request_level <= 1'b0;
        else if (request_start)
            request_level <= 1'b1;
        else if (request_done)
            request_level <= 1'b0;
    end

    // Held request
    always @(posedge rclk) begin
        if (request_start) begin
            held_write      <= reg_write;
            held_address    <= reg_addr;
            held_write_data <= reg_wdata;
        end
    end

    // Acknowledge pulse and read data
    always @(posedge rclk) begin
        if (!rclk_reset_n)
            reg_ack <= 1'b0;
        else
            reg_ack <= request_done;
    end

    always @(posedge rclk) begin
        if (rclk_reset_n & request_done)
            reg_rdata <= read_data;
        else
            reg_rdata <= 32'd0;
    end

    // ------------------------------------------------------------------------
    // Register file side (iclk)
    // ------------------------------------------------------------------------

    reg  access_pending;
    wire request_synced;

    hvx_sync u_request_sync (
        .clock    (iclk),
        .data_in  (request_level),
        .data_out (request_synced)
    );

    wire access_start = request_synced & ~acknowledge_level & ~access_pending;

    always @(posedge iclk) begin
        if (!iclk_reset_n)
            access_pending <= 1'b0;
        else
            access_pending <= access_start;
    end

    // The held request is stable while the synchronised request is high
    always @(posedge iclk) begin
        if (access_start) begin
            access_write      <= held_write;
            access_address    <= held_address;
            access_write_data <= held_write_data;
        end
    end

    assign access_valid = access_pending & iclk_reset_n;

    always @(posedge iclk) begin
        if (!iclk_reset_n)
            acknowledge_level <= 1'b0;
        else if (access_pending)
            acknowledge_level <= 1'b1;
        else if (!request_synced)
            acknowledge_level <= 1'b0;
    end

    // Read data has no reset, so that an acknowledge overtaken by irst_n
    // still returns the value read before it.
    always @(posedge iclk) begin
        if (access_valid)
            read_data <= access_write ? 32'd0 : access_read_data;
    end

endmodule
