# ============================================================================
# lane_enable_reset.sed : lane 2 clock enable loses its reset
# ============================================================================

/^    always_ff @(posedge clk or negedge rst_n) begin$/,/^    end$/c\
    if (lane == 2) begin : g_without_reset\
      always_ff @(posedge clk) begin\
        clock_enable <= lane_use[lane] | busy;\
      end\
    end else begin : g_with_reset\
      always_ff @(posedge clk or negedge rst_n) begin\
        if (!rst_n) begin\
          clock_enable <= 1'b1;\
        end else begin\
          clock_enable <= lane_use[lane] | busy;\
        end\
      end\
    end
