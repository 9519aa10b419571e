// Random start contents of an SRAM model

module memory_fill #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512
) ();

  // Fill every word at time zero
  // The kit's model starts from X, and a read of a word that was never written would leave the
  // data outputs unknown for most of a shift run.
  initial begin
    for (int word = 0; word < DEPTH; word++) begin
      for (int base = 0; base < WIDTH; base += 32) begin
        SRAM_1P_behavioral_bm_bist.memory[word][base +: 32] = $urandom;
      end
    end
  end

endmodule
