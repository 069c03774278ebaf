// ============================================================================
// bank_proof.sv  Two-macro bank against the 128-word bank
// ============================================================================

module bank_proof (
    input wire        wclk,
    input wire        write_enable,
    input wire [6:0]  write_address,
    input wire [63:0] write_data,
    input wire        rclk,
    input wire        read_enable,
    input wire [6:0]  read_address
);

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [63:0] reference_read_data;
    wire [63:0] split_read_data;

    reference_bank_ram reference (
        .wclk          (wclk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .rclk          (rclk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (reference_read_data)
    );

    hvx_bank_ram split (
        .wclk          (wclk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .rclk          (rclk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (split_read_data),
        .test_enable   (1'b0)
    );

    // ------------------------------------------------------------------------
    // Steps of the global clock
    // ------------------------------------------------------------------------

    wire first_step;
    wire read_edge;

    bank_proof_steps steps (
        .rclk        (rclk),
        .read_enable (read_enable),
        .first_step  (first_step),
        .read_edge   (read_edge)
    );

    // ------------------------------------------------------------------------
    // Word map
    // ------------------------------------------------------------------------

    // Words 0 to 63 are held in half 0 and words 64 to 127 in half 1, as
    // address bit 6 selects. A wrapper that swaps the halves throughout is
    // equal at the ports but fails this map.
    wire [127:0] word_equal;

    genvar word;
    generate
        for (word = 0; word < 64; word = word + 1) begin : g_word
            assign word_equal[word]      = reference.u_macro.memory[word] == split.g_half[0].u_macro.memory[word];
            assign word_equal[word + 64] = reference.u_macro.memory[word + 64] == split.g_half[1].u_macro.memory[word];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Start state and properties
    // ------------------------------------------------------------------------

    // Neither bank has a reset, so both start from any contents that
    // correspond under the word map, with equal read data. Each start state
    // of the two-macro bank maps to one of the 128-word bank, so every
    // power-up state is covered. The clocks and the read enable start low,
    // which loses no trace, since a read in the first step can be taken one
    // step later from the same state. The word map is asserted in every step
    // as the invariant that makes the read data inductive.
    always @(*) begin
        if (first_step) begin
            assume (!wclk && !rclk);
            assume (!read_enable);
            assume (&word_equal);
            assume (reference_read_data == split_read_data);
        end else begin
            memory_words_equal: assert (&word_equal);
            if (read_edge) begin
                read_data_equal_after_read: assert (reference_read_data == split_read_data);
            end else begin
                read_data_equal_while_held: assert (reference_read_data == split_read_data);
            end
        end
    end

endmodule
