# ============================================================================
# capture_valid_reset.sed : capture_valid loses its asynchronous reset
# ============================================================================

/^      capture_valid    <= 1'b0;$/d
/^      capture_valid    <= sample_valid;$/d
/^  logic signed \[27:0\] product_i \[4\];$/i\
  always_ff @(posedge clk) begin\
    capture_valid <= sample_valid;\
  end\

