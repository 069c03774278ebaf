// ============================================================================
// hvx_dut.svh  Port signals and instance of the block under test
// ============================================================================

logic        iclk;
logic        eclk;
logic        rclk;
logic        tclk;
logic        irst_n;
logic        erst_n;
logic        rrst_n;

logic [3:0]  in_valid;
logic [53:0] in_vector  [4];
logic [1:0]  in_dest    [4];
wire  [3:0]  in_credit;

wire  [3:0]  out_valid;
wire  [53:0] out_vector [4];
wire  [1:0]  out_source [4];
logic [3:0]  out_ready;

logic        reg_req;
logic        reg_write;
logic [15:0] reg_addr;
logic [31:0] reg_wdata;
wire         reg_ack;
wire  [31:0] reg_rdata;

logic        test_mode;
logic        scan_en;
logic [15:0] scan_in;
wire  [15:0] scan_out;

hvx dut (
    .iclk        (iclk),
    .eclk        (eclk),
    .rclk        (rclk),
    .tclk        (tclk),
    .irst_n      (irst_n),
    .erst_n      (erst_n),
    .rrst_n      (rrst_n),
    .in0_valid   (in_valid[0]),
    .in0_vector  (in_vector[0]),
    .in0_dest    (in_dest[0]),
    .in0_credit  (in_credit[0]),
    .in1_valid   (in_valid[1]),
    .in1_vector  (in_vector[1]),
    .in1_dest    (in_dest[1]),
    .in1_credit  (in_credit[1]),
    .in2_valid   (in_valid[2]),
    .in2_vector  (in_vector[2]),
    .in2_dest    (in_dest[2]),
    .in2_credit  (in_credit[2]),
    .in3_valid   (in_valid[3]),
    .in3_vector  (in_vector[3]),
    .in3_dest    (in_dest[3]),
    .in3_credit  (in_credit[3]),
    .out0_valid  (out_valid[0]),
    .out0_vector (out_vector[0]),
    .out0_source (out_source[0]),
    .out0_ready  (out_ready[0]),
    .out1_valid  (out_valid[1]),
    .out1_vector (out_vector[1]),
    .out1_source (out_source[1]),
    .out1_ready  (out_ready[1]),
    .out2_valid  (out_valid[2]),
    .out2_vector (out_vector[2]),
    .out2_source (out_source[2]),
    .out2_ready  (out_ready[2]),
    .out3_valid  (out_valid[3]),
    .out3_vector (out_vector[3]),
    .out3_source (out_source[3]),
    .out3_ready  (out_ready[3]),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
);
