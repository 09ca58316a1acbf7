// ============================================================================
// rotation_lane.sv : phase recurrence, sine lookup and accumulation
// ============================================================================

module rotation_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] word,
  input  logic        reload,
  input  logic        last,
  input  logic        valid,
  input  logic        start_load,
  input  logic [23:0] start_phase,
  input  logic [23:0] start_step,
  input  logic [23:0] start_curv,
  output logic [31:0] result,
  output logic        result_valid,
  output logic        busy,
  output logic        markers_set
);

  // ==========================================================================
  // Quarter-wave sine table
  // ==========================================================================

  // Values are those of the specification's sine table, computed once.
  function automatic logic [14:0] quarter_sine(input logic [7:0] index);
    case (index)
      8'd0  : quarter_sine = 15'd101;
      8'd1  : quarter_sine = 15'd302;
      8'd2  : quarter_sine = 15'd503;
      8'd3  : quarter_sine = 15'd704;
      8'd4  : quarter_sine = 15'd905;
      8'd5  : quarter_sine = 15'd1106;
      8'd6  : quarter_sine = 15'd1307;
      8'd7  : quarter_sine = 15'd1507;
      8'd8  : quarter_sine = 15'd1708;
      8'd9  : quarter_sine = 15'd1909;
      8'd10 : quarter_sine = 15'd2110;
      8'd11 : quarter_sine = 15'd2310;
      8'd12 : quarter_sine = 15'd2511;
      8'd13 : quarter_sine = 15'd2711;
      8'd14 : quarter_sine = 15'd2911;
      8'd15 : quarter_sine = 15'd3112;
      8'd16 : quarter_sine = 15'd3312;
      8'd17 : quarter_sine = 15'd3512;
      8'd18 : quarter_sine = 15'd3712;
      8'd19 : quarter_sine = 15'd3911;
      8'd20 : quarter_sine = 15'd4111;
      8'd21 : quarter_sine = 15'd4310;
      8'd22 : quarter_sine = 15'd4509;
      8'd23 : quarter_sine = 15'd4708;
      8'd24 : quarter_sine = 15'd4907;
      8'd25 : quarter_sine = 15'd5106;
      8'd26 : quarter_sine = 15'd5305;
      8'd27 : quarter_sine = 15'd5503;
      8'd28 : quarter_sine = 15'd5701;
      8'd29 : quarter_sine = 15'd5899;
      8'd30 : quarter_sine = 15'd6096;
      8'd31 : quarter_sine = 15'd6294;
      8'd32 : quarter_sine = 15'd6491;
      8'd33 : quarter_sine = 15'd6688;
      8'd34 : quarter_sine = 15'd6885;
      8'd35 : quarter_sine = 15'd7081;
      8'd36 : quarter_sine = 15'd7277;
      8'd37 : quarter_sine = 15'd7473;
      8'd38 : quarter_sine = 15'd7669;
      8'd39 : quarter_sine = 15'd7864;
      8'd40 : quarter_sine = 15'd8059;
      8'd41 : quarter_sine = 15'd8254;
      8'd42 : quarter_sine = 15'd8448;
      8'd43 : quarter_sine = 15'd8642;
      8'd44 : quarter_sine = 15'd8836;
      8'd45 : quarter_sine = 15'd9030;
      8'd46 : quarter_sine = 15'd9223;
      8'd47 : quarter_sine = 15'd9416;
      8'd48 : quarter_sine = 15'd9608;
      8'd49 : quarter_sine = 15'd9800;
      8'd50 : quarter_sine = 15'd9992;
      8'd51 : quarter_sine = 15'd10183;
      8'd52 : quarter_sine = 15'd10374;
      8'd53 : quarter_sine = 15'd10564;
      8'd54 : quarter_sine = 15'd10754;
      8'd55 : quarter_sine = 15'd10944;
      8'd56 : quarter_sine = 15'd11133;
      8'd57 : quarter_sine = 15'd11322;
      8'd58 : quarter_sine = 15'd11511;
      8'd59 : quarter_sine = 15'd11699;
      8'd60 : quarter_sine = 15'd11886;
      8'd61 : quarter_sine = 15'd12074;
      8'd62 : quarter_sine = 15'd12260;
      8'd63 : quarter_sine = 15'd12446;
      8'd64 : quarter_sine = 15'd12632;
      8'd65 : quarter_sine = 15'd12817;
      8'd66 : quarter_sine = 15'd13002;
      8'd67 : quarter_sine = 15'd13187;
      8'd68 : quarter_sine = 15'd13370;
      8'd69 : quarter_sine = 15'd13554;
      8'd70 : quarter_sine = 15'd13736;
      8'd71 : quarter_sine = 15'd13919;
      8'd72 : quarter_sine = 15'd14101;
      8'd73 : quarter_sine = 15'd14282;
      8'd74 : quarter_sine = 15'd14462;
      8'd75 : quarter_sine = 15'd14643;
      8'd76 : quarter_sine = 15'd14822;
      8'd77 : quarter_sine = 15'd15001;
      8'd78 : quarter_sine = 15'd15180;
      8'd79 : quarter_sine = 15'd15358;
      8'd80 : quarter_sine = 15'd15535;
      8'd81 : quarter_sine = 15'd15712;
      8'd82 : quarter_sine = 15'd15888;
      8'd83 : quarter_sine = 15'd16063;
      8'd84 : quarter_sine = 15'd16238;
      8'd85 : quarter_sine = 15'd16413;
      8'd86 : quarter_sine = 15'd16586;
      8'd87 : quarter_sine = 15'd16759;
      8'd88 : quarter_sine = 15'd16932;
      8'd89 : quarter_sine = 15'd17104;
      8'd90 : quarter_sine = 15'd17275;
      8'd91 : quarter_sine = 15'd17445;
      8'd92 : quarter_sine = 15'd17615;
      8'd93 : quarter_sine = 15'd17784;
      8'd94 : quarter_sine = 15'd17953;
      8'd95 : quarter_sine = 15'd18121;
      8'd96 : quarter_sine = 15'd18288;
      8'd97 : quarter_sine = 15'd18454;
      8'd98 : quarter_sine = 15'd18620;
      8'd99 : quarter_sine = 15'd18785;
      8'd100: quarter_sine = 15'd18950;
      8'd101: quarter_sine = 15'd19113;
      8'd102: quarter_sine = 15'd19276;
      8'd103: quarter_sine = 15'd19438;
      8'd104: quarter_sine = 15'd19600;
      8'd105: quarter_sine = 15'd19761;
      8'd106: quarter_sine = 15'd19921;
      8'd107: quarter_sine = 15'd20080;
      8'd108: quarter_sine = 15'd20238;
      8'd109: quarter_sine = 15'd20396;
      8'd110: quarter_sine = 15'd20553;
      8'd111: quarter_sine = 15'd20709;
      8'd112: quarter_sine = 15'd20865;
      8'd113: quarter_sine = 15'd21019;
      8'd114: quarter_sine = 15'd21173;
      8'd115: quarter_sine = 15'd21326;
      8'd116: quarter_sine = 15'd21479;
      8'd117: quarter_sine = 15'd21630;
      8'd118: quarter_sine = 15'd21781;
      8'd119: quarter_sine = 15'd21930;
      8'd120: quarter_sine = 15'd22079;
      8'd121: quarter_sine = 15'd22227;
      8'd122: quarter_sine = 15'd22375;
      8'd123: quarter_sine = 15'd22521;
      8'd124: quarter_sine = 15'd22667;
      8'd125: quarter_sine = 15'd22812;
      8'd126: quarter_sine = 15'd22956;
      8'd127: quarter_sine = 15'd23099;
      8'd128: quarter_sine = 15'd23241;
      8'd129: quarter_sine = 15'd23382;
      8'd130: quarter_sine = 15'd23522;
      8'd131: quarter_sine = 15'd23662;
      8'd132: quarter_sine = 15'd23801;
      8'd133: quarter_sine = 15'd23938;
      8'd134: quarter_sine = 15'd24075;
      8'd135: quarter_sine = 15'd24211;
      8'd136: quarter_sine = 15'd24346;
      8'd137: quarter_sine = 15'd24480;
      8'd138: quarter_sine = 15'd24613;
      8'd139: quarter_sine = 15'd24746;
      8'd140: quarter_sine = 15'd24877;
      8'd141: quarter_sine = 15'd25007;
      8'd142: quarter_sine = 15'd25137;
      8'd143: quarter_sine = 15'd25265;
      8'd144: quarter_sine = 15'd25393;
      8'd145: quarter_sine = 15'd25519;
      8'd146: quarter_sine = 15'd25645;
      8'd147: quarter_sine = 15'd25770;
      8'd148: quarter_sine = 15'd25893;
      8'd149: quarter_sine = 15'd26016;
      8'd150: quarter_sine = 15'd26138;
      8'd151: quarter_sine = 15'd26259;
      8'd152: quarter_sine = 15'd26378;
      8'd153: quarter_sine = 15'd26497;
      8'd154: quarter_sine = 15'd26615;
      8'd155: quarter_sine = 15'd26732;
      8'd156: quarter_sine = 15'd26848;
      8'd157: quarter_sine = 15'd26962;
      8'd158: quarter_sine = 15'd27076;
      8'd159: quarter_sine = 15'd27189;
      8'd160: quarter_sine = 15'd27300;
      8'd161: quarter_sine = 15'd27411;
      8'd162: quarter_sine = 15'd27521;
      8'd163: quarter_sine = 15'd27629;
      8'd164: quarter_sine = 15'd27737;
      8'd165: quarter_sine = 15'd27843;
      8'd166: quarter_sine = 15'd27949;
      8'd167: quarter_sine = 15'd28053;
      8'd168: quarter_sine = 15'd28157;
      8'd169: quarter_sine = 15'd28259;
      8'd170: quarter_sine = 15'd28360;
      8'd171: quarter_sine = 15'd28460;
      8'd172: quarter_sine = 15'd28560;
      8'd173: quarter_sine = 15'd28658;
      8'd174: quarter_sine = 15'd28755;
      8'd175: quarter_sine = 15'd28850;
      8'd176: quarter_sine = 15'd28945;
      8'd177: quarter_sine = 15'd29039;
      8'd178: quarter_sine = 15'd29131;
      8'd179: quarter_sine = 15'd29223;
      8'd180: quarter_sine = 15'd29313;
      8'd181: quarter_sine = 15'd29403;
      8'd182: quarter_sine = 15'd29491;
      8'd183: quarter_sine = 15'd29578;
      8'd184: quarter_sine = 15'd29664;
      8'd185: quarter_sine = 15'd29749;
      8'd186: quarter_sine = 15'd29832;
      8'd187: quarter_sine = 15'd29915;
      8'd188: quarter_sine = 15'd29997;
      8'd189: quarter_sine = 15'd30077;
      8'd190: quarter_sine = 15'd30156;
      8'd191: quarter_sine = 15'd30234;
      8'd192: quarter_sine = 15'd30311;
      8'd193: quarter_sine = 15'd30387;
      8'd194: quarter_sine = 15'd30462;
      8'd195: quarter_sine = 15'd30535;
      8'd196: quarter_sine = 15'd30607;
      8'd197: quarter_sine = 15'd30679;
      8'd198: quarter_sine = 15'd30749;
      8'd199: quarter_sine = 15'd30818;
      8'd200: quarter_sine = 15'd30885;
      8'd201: quarter_sine = 15'd30952;
      8'd202: quarter_sine = 15'd31017;
      8'd203: quarter_sine = 15'd31082;
      8'd204: quarter_sine = 15'd31145;
      8'd205: quarter_sine = 15'd31206;
      8'd206: quarter_sine = 15'd31267;
      8'd207: quarter_sine = 15'd31327;
      8'd208: quarter_sine = 15'd31385;
      8'd209: quarter_sine = 15'd31442;
      8'd210: quarter_sine = 15'd31498;
      8'd211: quarter_sine = 15'd31553;
      8'd212: quarter_sine = 15'd31607;
      8'd213: quarter_sine = 15'd31659;
      8'd214: quarter_sine = 15'd31710;
      8'd215: quarter_sine = 15'd31760;
      8'd216: quarter_sine = 15'd31809;
      8'd217: quarter_sine = 15'd31857;
      8'd218: quarter_sine = 15'd31903;
      8'd219: quarter_sine = 15'd31949;
      8'd220: quarter_sine = 15'd31993;
      8'd221: quarter_sine = 15'd32036;
      8'd222: quarter_sine = 15'd32077;
      8'd223: quarter_sine = 15'd32118;
      8'd224: quarter_sine = 15'd32157;
      8'd225: quarter_sine = 15'd32195;
      8'd226: quarter_sine = 15'd32232;
      8'd227: quarter_sine = 15'd32267;
      8'd228: quarter_sine = 15'd32302;
      8'd229: quarter_sine = 15'd32335;
      8'd230: quarter_sine = 15'd32367;
      8'd231: quarter_sine = 15'd32397;
      8'd232: quarter_sine = 15'd32427;
      8'd233: quarter_sine = 15'd32455;
      8'd234: quarter_sine = 15'd32482;
      8'd235: quarter_sine = 15'd32508;
      8'd236: quarter_sine = 15'd32533;
      8'd237: quarter_sine = 15'd32556;
      8'd238: quarter_sine = 15'd32578;
      8'd239: quarter_sine = 15'd32599;
      8'd240: quarter_sine = 15'd32619;
      8'd241: quarter_sine = 15'd32637;
      8'd242: quarter_sine = 15'd32655;
      8'd243: quarter_sine = 15'd32671;
      8'd244: quarter_sine = 15'd32685;
      8'd245: quarter_sine = 15'd32699;
      8'd246: quarter_sine = 15'd32711;
      8'd247: quarter_sine = 15'd32722;
      8'd248: quarter_sine = 15'd32732;
      8'd249: quarter_sine = 15'd32741;
      8'd250: quarter_sine = 15'd32748;
      8'd251: quarter_sine = 15'd32755;
      8'd252: quarter_sine = 15'd32759;
      8'd253: quarter_sine = 15'd32763;
      8'd254: quarter_sine = 15'd32766;
      8'd255: quarter_sine = 15'd32767;
    endcase
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [31:0] word_q;
  logic        reload_q;
  logic        last_q;
  logic        valid_q;

  always_ff @(posedge clk) begin
    word_q <= word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_q <= 1'b0;
      last_q   <= 1'b0;
      valid_q  <= 1'b0;
    end else begin
      reload_q <= reload;
      last_q   <= last;
      valid_q  <= valid;
    end
  end

  // Start values for the next beam period
  logic [23:0] phase_start;
  logic [23:0] step_start;
  logic [23:0] curv_start;

  always_ff @(posedge clk) begin
    if (start_load) begin
      phase_start <= start_phase;
      step_start  <= start_step;
      curv_start  <= start_curv;
    end
  end

  // ==========================================================================
  // Phase recurrence
  // ==========================================================================

  logic [23:0] phase;
  logic [23:0] step;
  logic [23:0] curv;

  always_ff @(posedge clk) begin
    if (reload_q) begin
      phase <= phase_start;
      step  <= step_start;
      curv  <= curv_start;
    end else begin
      phase <= phase + step;
      step  <= step + curv;
    end
  end

  // Markers aligned with the phase register
  logic first_0;
  logic last_0;
  logic valid_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_0 <= 1'b0;
      last_0  <= 1'b0;
      valid_0 <= 1'b0;
    end else begin
      first_0 <= reload_q;
      last_0  <= last_q;
      valid_0 <= valid_q;
    end
  end

  // ==========================================================================
  // Sine and cosine lookup
  // ==========================================================================

  // Cosine is the sine a quarter turn later, so its quadrant is q + 1.
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [7:0]  sin_index;
  logic [7:0]  cos_index;
  logic [15:0] sin_magnitude;
  logic [15:0] cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;

  assign quadrant      = phase[23:22];
  assign offset        = phase[21:14];
  assign sin_index     = quadrant[0] ? ~offset : offset;
  assign cos_index     = quadrant[0] ? offset : ~offset;
  assign sin_negative  = quadrant[1];
  assign cos_negative  = quadrant[1] ^ quadrant[0];
  assign sin_magnitude = {1'b0, quarter_sine(sin_index)};
  assign cos_magnitude = {1'b0, quarter_sine(cos_index)};

  logic signed [15:0] sin_q;
  logic signed [15:0] cos_q;

  always_ff @(posedge clk) begin
    sin_q <= sin_negative ? -sin_magnitude : sin_magnitude;
    cos_q <= cos_negative ? -cos_magnitude : cos_magnitude;
  end

  logic first_1;
  logic last_1;
  logic valid_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
      last_1  <= 1'b0;
      valid_1 <= 1'b0;
    end else begin
      first_1 <= first_0;
      last_1  <= last_0;
      valid_1 <= valid_0;
    end
  end

  // ==========================================================================
  // Complex multiply
  // ==========================================================================

  logic signed [15:0] data_i;
  logic signed [15:0] data_q;

  assign data_i = word_q[15:0];
  assign data_q = word_q[31:16];

  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_is;
  logic signed [31:0] product_qc;

  always_ff @(posedge clk) begin
    product_ic <= data_i * cos_q;
    product_qs <= data_q * sin_q;
    product_is <= data_i * sin_q;
    product_qc <= data_q * cos_q;
  end

  logic first_2;
  logic last_2;
  logic valid_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_2 <= 1'b0;
      last_2  <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      first_2 <= first_1;
      last_2  <= last_1;
      valid_2 <= valid_1;
    end
  end

  // ==========================================================================
  // Rounding of the rotated sample
  // ==========================================================================

  // Both sums stay inside 32 bits signed, because every product is below 2^30.
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  assign sum_i = product_ic - product_qs + 32'sd16384;
  assign sum_q = product_is + product_qc + 32'sd16384;

  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  always_ff @(posedge clk) begin
    rotated_i <= sum_i[31:15];
    rotated_q <= sum_q[31:15];
  end

  logic first_3;
  logic last_3;
  logic valid_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_3 <= 1'b0;
      last_3  <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      first_3 <= first_2;
      last_3  <= last_2;
      valid_3 <= valid_2;
    end
  end

  // ==========================================================================
  // Accumulation over the staves
  // ==========================================================================

  logic signed [22:0] accumulator_i;
  logic signed [22:0] accumulator_q;
  logic signed [22:0] accumulated_i;
  logic signed [22:0] accumulated_q;

  prefix_adder #(
    .WIDTH (23)
  ) u_accumulator_i_adder (
    .a        (accumulator_i),
    .b        (23'(rotated_i)),
    .carry_in (1'b0),
    .sum      (accumulated_i)
  );

  prefix_adder #(
    .WIDTH (23)
  ) u_accumulator_q_adder (
    .a        (accumulator_q),
    .b        (23'(rotated_q)),
    .carry_in (1'b0),
    .sum      (accumulated_q)
  );

  always_ff @(posedge clk) begin
    if (first_3) begin
      accumulator_i <= 23'(rotated_i);
      accumulator_q <= 23'(rotated_q);
    end else begin
      accumulator_i <= accumulated_i;
      accumulator_q <= accumulated_q;
    end
  end

  logic last_4;
  logic valid_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_4  <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      last_4  <= last_3;
      valid_4 <= valid_3;
    end
  end

  // ==========================================================================
  // Output rounding and saturation
  // ==========================================================================

  logic signed [23:0] rounded_i;
  logic signed [23:0] rounded_q;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;
  logic signed [15:0] beam_i;
  logic signed [15:0] beam_q;

  assign rounded_i = 24'(accumulator_i) + 24'sd16;
  assign rounded_q = 24'(accumulator_q) + 24'sd16;
  assign scaled_i  = rounded_i[23:5];
  assign scaled_q  = rounded_q[23:5];

  always_comb begin
    if (scaled_i > 19'sd32767) begin
      beam_i = 16'sh7fff;
    end else if (scaled_i < -19'sd32768) begin
      beam_i = 16'sh8000;
    end else begin
      beam_i = scaled_i[15:0];
    end
  end

  always_comb begin
    if (scaled_q > 19'sd32767) begin
      beam_q = 16'sh7fff;
    end else if (scaled_q < -19'sd32768) begin
      beam_q = 16'sh8000;
    end else begin
      beam_q = scaled_q[15:0];
    end
  end

  // The result is held for a whole beam period, while the beam buffer writes it.
  always_ff @(posedge clk) begin
    if (last_4) begin
      result <= {beam_q, beam_i};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= last_4 & valid_4;
    end
  end

  // ==========================================================================
  // Activity for the clock gate
  // ==========================================================================

  assign busy = valid_q | valid_0 | valid_1 | valid_2 | valid_3 | valid_4 | result_valid;

  // Every register with a reset, for the gate in reset
  assign markers_set = |{reload_q, last_q, valid_q, first_0, last_0, valid_0, first_1, last_1, valid_1,
                         first_2, last_2, valid_2, first_3, last_3, valid_3, last_4, valid_4, result_valid};

endmodule
