// ============================================================================
// hvx.v  Cross-pipe header-vector exchanger top level
// ============================================================================

module hvx #(
    parameter STAGE_DEPTH = 32
) (
    input  wire        iclk,
    input  wire        eclk,
    input  wire        rclk,
    input  wire        tclk,
    input  wire        irst_n,
    input  wire        erst_n,
    input  wire        rrst_n,
    input  wire        in0_valid,
    input  wire [53:0] in0_vector,
    input  wire [1:0]  in0_dest,
    output wire        in0_credit,
    input  wire        in1_valid,
    input  wire [53:0] in1_vector,
    input  wire [1:0]  in1_dest,
    output wire        in1_credit,
    input  wire        in2_valid,
    input  wire [53:0] in2_vector,
    input  wire [1:0]  in2_dest,
    output wire        in2_credit,
    input  wire        in3_valid,
    input  wire [53:0] in3_vector,
    input  wire [1:0]  in3_dest,
    output wire        in3_credit,
    output wire        out0_valid,
    output wire [53:0] out0_vector,
    output wire [1:0]  out0_source,
    input  wire        out0_ready,
    output wire        out1_valid,
    output wire [53:0] out1_vector,
    output wire [1:0]  out1_source,
    input  wire        out1_ready,
    output wire        out2_valid,
    output wire [53:0] out2_vector,
    output wire [1:0]  out2_source,
    input  wire        out2_ready,
    output wire        out3_valid,
    output wire [53:0] out3_vector,
    output wire [1:0]  out3_source,
    input  wire        out3_ready,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // ------------------------------------------------------------------------
    // Clock roots
    // ------------------------------------------------------------------------

    wire iclk_root;
    wire eclk_root;
    wire rclk_root;

    hvx_clock_mux u_iclk_mux (
        .clock      (iclk),
        .test_clock (tclk),
        .select     (test_mode),
        .clock_out  (iclk_root)
    );

    hvx_clock_mux u_eclk_mux (
        .clock      (eclk),
        .test_clock (tclk),
        .select     (test_mode),
        .clock_out  (eclk_root)
    );

    hvx_clock_mux u_rclk_mux (
        .clock      (rclk),
        .test_clock (tclk),
        .select     (test_mode),
        .clock_out  (rclk_root)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Both pipe resets flush the queues, so they are joined before their
    // synchronisers and both queue sides leave reset together.
    wire pipe_reset_n = irst_n & erst_n;
    wire iclk_reset_n;
    wire queue_reset_n;
    wire eclk_reset_n;
    wire rclk_reset_n;

    hvx_reset_sync u_iclk_reset_sync (
        .clock       (iclk_root),
        .reset_n_in  (irst_n),
        .reset_n_out (iclk_reset_n)
    );

    hvx_reset_sync u_queue_reset_sync (
        .clock       (iclk_root),
        .reset_n_in  (pipe_reset_n),
        .reset_n_out (queue_reset_n)
    );

    hvx_reset_sync u_eclk_reset_sync (
        .clock       (eclk_root),
        .reset_n_in  (pipe_reset_n),
        .reset_n_out (eclk_reset_n)
    );

    hvx_reset_sync u_rclk_reset_sync (
        .clock       (rclk_root),
        .reset_n_in  (rrst_n),
        .reset_n_out (rclk_reset_n)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    wire         access_valid;
    wire         access_write;
    wire [15:0]  access_address;
    wire [31:0]  access_write_data;
    wire [31:0]  access_read_data;
    wire [23:0]  ingress_limit;
    wire [143:0] dest_limit;
    wire [4:0]   gate_enable;
    wire [3:0]   overflow_set;
    wire [15:0]  count_increment;

    hvx_reg_bridge u_reg_bridge (
        .rclk              (rclk_root),
        .rclk_reset_n      (rclk_reset_n),
        .iclk              (iclk_root),
        .iclk_reset_n      (iclk_reset_n),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    hvx_regs #(
        .STAGE_DEPTH (STAGE_DEPTH)
    ) u_regs (
        .clock             (iclk_root),
        .reset_n           (iclk_reset_n),
        .test_enable       (test_mode),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .ingress_limit     (ingress_limit),
        .dest_limit        (dest_limit),
        .gate_enable       (gate_enable),
        .overflow_set      (overflow_set),
        .count_increment   (count_increment)
    );

    // ------------------------------------------------------------------------
    // Pipe buses
    // ------------------------------------------------------------------------

    wire [3:0]   in_valid  = {in3_valid, in2_valid, in1_valid, in0_valid};
    wire [215:0] in_vector = {in3_vector, in2_vector, in1_vector, in0_vector};
    wire [7:0]   in_dest   = {in3_dest, in2_dest, in1_dest, in0_dest};
    wire [3:0]   in_credit;
    wire [3:0]   out_valid;
    wire [215:0] out_vector;
    wire [7:0]   out_source;
    wire [3:0]   out_ready = {out3_ready, out2_ready, out1_ready, out0_ready};

    assign in0_credit = in_credit[0];
    assign in1_credit = in_credit[1];
    assign in2_credit = in_credit[2];
    assign in3_credit = in_credit[3];

    assign out0_valid = out_valid[0];
    assign out1_valid = out_valid[1];
    assign out2_valid = out_valid[2];
    assign out3_valid = out_valid[3];

    assign out0_vector = out_vector[53:0];
    assign out1_vector = out_vector[107:54];
    assign out2_vector = out_vector[161:108];
    assign out3_vector = out_vector[215:162];

    assign out0_source = out_source[1:0];
    assign out1_source = out_source[3:2];
    assign out2_source = out_source[5:4];
    assign out3_source = out_source[7:6];

    // ------------------------------------------------------------------------
    // Stagers
    // ------------------------------------------------------------------------

    wire [15:0]  head_request;
    wire [215:0] head_vector;
    wire [31:0]  head_sequence;
    wire [15:0]  grant;
    wire [143:0] issued_seen;

    genvar source;
    genvar dest;
    generate
        for (source = 0; source < 4; source = source + 1) begin : g_stager

            // Issued counts of this source from every destination
            wire [35:0] issued_count;

            for (dest = 0; dest < 4; dest = dest + 1) begin : g_issued
                assign issued_count[9*dest +: 9] = issued_seen[36*dest+9*source +: 9];
            end

            hvx_stager #(
                .STAGE_DEPTH (STAGE_DEPTH)
            ) u_stager (
                .clock         (iclk_root),
                .reset_n       (iclk_reset_n),
                .queue_reset_n (queue_reset_n),
                .test_enable   (test_mode),
                .gate_enable   (gate_enable[0]),
                .in_valid      (in_valid[source]),
                .in_vector     (in_vector[54*source +: 54]),
                .in_dest       (in_dest[2*source +: 2]),
                .in_credit     (in_credit[source]),
                .ingress_limit (ingress_limit[6*source +: 6]),
                .dest_limit    (dest_limit[36*source +: 36]),
                .issued_count  (issued_count),
                .dest_grant    (grant[4*source +: 4]),
                .head_request  (head_request[4*source +: 4]),
                .head_vector   (head_vector[54*source +: 54]),
                .head_sequence (head_sequence[8*source +: 8]),
                .overflow_set  (overflow_set[source])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Allocator and crossbar
    // ------------------------------------------------------------------------

    wire [7:0]   write_enable;
    wire [55:0]  write_address;
    wire [511:0] write_data;
    wire [63:0]  read_pointer_seen;

    hvx_allocator u_allocator (
        .clock           (iclk_root),
        .reset_n         (queue_reset_n),
        .test_enable     (test_mode),
        .gate_enable     (gate_enable[1]),
        .request         (head_request),
        .head_vector     (head_vector),
        .head_sequence   (head_sequence),
        .read_pointer    (read_pointer_seen),
        .grant           (grant),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data),
        .count_increment (count_increment)
    );

    // ------------------------------------------------------------------------
    // Destination queues and merges
    // ------------------------------------------------------------------------

    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_dest
            wire [35:0]  issued_count;
            wire [1:0]   read_room;
            wire [1:0]   read_valid;
            wire [127:0] read_data;
            wire         merge_gate_enable;

            hvx_dest_queue u_queue (
                .write_clock       (iclk_root),
                .write_reset_n     (queue_reset_n),
                .read_clock        (eclk_root),
                .read_reset_n      (eclk_reset_n),
                .test_enable       (test_mode),
                .write_gate_enable (gate_enable[2]),
                .read_gate_enable  (gate_enable[3]),
                .write_enable      (write_enable[2*dest +: 2]),
                .write_address     (write_address[14*dest +: 14]),
                .write_data        (write_data[128*dest +: 128]),
                .read_pointer_seen (read_pointer_seen[16*dest +: 16]),
                .issued_count      (issued_count),
                .issued_count_seen (issued_seen[36*dest +: 36]),
                .read_room         (read_room),
                .read_valid        (read_valid),
                .read_data         (read_data),
                .merge_gate_enable (merge_gate_enable)
            );

            hvx_merge u_merge (
                .clock        (eclk_root),
                .reset_n      (eclk_reset_n),
                .test_enable  (test_mode),
                .gate_enable  (merge_gate_enable),
                .read_valid   (read_valid),
                .read_data    (read_data),
                .read_room    (read_room),
                .issued_count (issued_count),
                .out_valid    (out_valid[dest]),
                .out_vector   (out_vector[54*dest +: 54]),
                .out_source   (out_source[2*dest +: 2]),
                .out_ready    (out_ready[dest])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched in the layout, which then drives these pins
    assign scan_out = 16'd0;

endmodule
