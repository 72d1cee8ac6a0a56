// Syllable decoder
module idu_syllable_decoder
  import idu_pkg::*;
#(
  parameter int LANE = 0
)
(
  // Each lane reads only its own part of the stage D1 buses.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*SYLLABLE_W-1:0]           d1_syllables,
  input  logic [LANES*CLASS_W-1:0]              d1_lane_class,
  input  logic [LANES-1:0]                      d1_lane_stop,
  input  logic [LANES-1:0]                      d1_lane_taken,
  input  logic [LANES-1:0]                      d1_lane_frame_change,
  input  logic [LANES-1:0]                      d1_lane_first,
  input  logic [LANES-1:0]                      d1_lane_last,
  input  logic                                  d1_split,
  input  logic [THREAD_W-1:0]                   d1_thread,
  input  logic [GROUP_W-1:0]                    d1_group,
  input  logic [WINDOW_BUNDLES*SLOT_W-1:0]      d1_slot,
  input  logic [WINDOW_BUNDLES*2-1:0]           d1_fault,
  input  logic [WINDOW_BUNDLES-1:0]             d1_illegal,
  input  logic [WINDOW_BUNDLES-1:0]             d1_parity,
  input  logic [FRAME_W-1:0]                    rename_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [OP_W-1:0]                       op
);

  localparam int SLOTS_PER_BUNDLE = 3;
  localparam int BUNDLE = LANE / SLOTS_PER_BUNDLE;
  localparam int POSITION = LANE % SLOTS_PER_BUNDLE;

  // An L syllable stands only in slot 1, with its X syllable in the next lane.
  localparam bit PAIR_LANE = (POSITION == 1) && (LANE + 1 < LANES);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_GR = 2'd1;
  localparam logic [1:0] KIND_FR = 2'd2;
  localparam logic [1:0] KIND_PR = 2'd3;

  // Select the syllables
  logic [SYLLABLE_W-1:0] own_syllable;
  logic [CLASS_W-1:0]    lane_class;
  logic [SYLLABLE_W-1:0] syllable;
  logic [SYLLABLE_W-1:0] extension;
  logic [3:0]            major;

  assign own_syllable = d1_syllables[LANE*SYLLABLE_W +: SYLLABLE_W];
  assign lane_class = d1_lane_class[LANE*CLASS_W +: CLASS_W];

  if (PAIR_LANE) begin : g_pair
    logic pair;

    assign pair = (lane_class == CLASS_LI) | (lane_class == CLASS_LB);
    assign syllable = pair ? d1_syllables[(LANE+1)*SYLLABLE_W +: SYLLABLE_W] : own_syllable;
    assign extension = pair ? own_syllable : '0;
  end else begin : g_single
    assign syllable = own_syllable;
    assign extension = '0;
  end

  // Split the opcode extension fields
  logic [2:0] x3;
  logic [5:0] x6_low;
  logic [5:0] x6_high;
  logic       bit_m;
  logic       bit_x;
  logic [1:0] x2a;
  logic [3:0] x4;
  logic [4:0] multimedia;
  logic [3:0] pair_x2;

  assign major = syllable[40:37];
  assign x3 = syllable[35:33];
  assign x6_low = syllable[32:27];
  assign x6_high = syllable[35:30];
  assign bit_m = syllable[36];
  assign bit_x = syllable[27];
  assign x2a = syllable[35:34];
  assign x4 = syllable[32:29];
  assign multimedia = {syllable[36:33], syllable[32]};
  assign pair_x2 = syllable[31:28];

  // Sort the load and store opcodes
  logic integer_load;
  logic integer_store;
  logic float_load;
  logic float_pair;
  logic float_store;
  logic line_prefetch;

  assign integer_load = (x6_high <= 6'h17) | (x6_high == 6'h1B) | ((x6_high >= 6'h20) & (x6_high <= 6'h2B));
  assign integer_store = ((x6_high >= 6'h30) & (x6_high <= 6'h37)) | (x6_high == 6'h3B);
  assign float_load = (x6_high <= 6'h0F) | (x6_high == 6'h1B) | ((x6_high >= 6'h20) & (x6_high <= 6'h27));
  assign float_pair = (x6_high[1:0] != 2'd0) & ((x6_high <= 6'h0F) | ((x6_high >= 6'h20) & (x6_high <= 6'h27)));
  assign float_store = ((x6_high >= 6'h30) & (x6_high <= 6'h33)) | (x6_high == 6'h3B);
  assign line_prefetch = (x6_high >= 6'h2C) & (x6_high <= 6'h2F);

  // Find the register file of each field
  // The format comes from the major opcode and its extension bits. An encoding that
  // no format takes leaves every field none.
  logic [1:0] kind [4];
  logic       allocate;
  logic       short_base;

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      kind[field] = KIND_NONE;
    end
    allocate = 1'b0;
    short_base = 1'b0;
    case (lane_class)
      CLASS_M: begin
        case (major)
          4'h0: begin
            if ((x3 == 3'd0) & (x6_low == 6'h12)) begin
              kind[0] = KIND_GR;
            end
            if ((x3 == 3'd0) & (x6_low == 6'h13)) begin
              kind[0] = KIND_FR;
            end
            if ((x3 == 3'd4) | (x3 == 3'd5)) begin
              kind[0] = KIND_GR;
            end
            if ((x3 == 3'd6) | (x3 == 3'd7)) begin
              kind[0] = KIND_FR;
            end
          end
          4'h1: begin
            if (x3 == 3'd0) begin
              if ((x6_low <= 6'h06) | ((x6_low >= 6'h09) & (x6_low <= 6'h0F))) begin
                kind[1] = KIND_GR;
                kind[2] = KIND_GR;
              end
              if (((x6_low >= 6'h10) & (x6_low <= 6'h1B)) | (x6_low == 6'h1E) | (x6_low == 6'h1F)) begin
                kind[0] = KIND_GR;
                kind[2] = KIND_GR;
              end
              if ((x6_low == 6'h21) | (x6_low == 6'h22) | (x6_low == 6'h24) | (x6_low == 6'h25)) begin
                kind[0] = KIND_GR;
              end
              if ((x6_low == 6'h29) | (x6_low == 6'h2A) | ((x6_low >= 6'h2C) & (x6_low <= 6'h2F))) begin
                kind[1] = KIND_GR;
              end
              if ((x6_low >= 6'h30) & (x6_low <= 6'h34)) begin
                kind[2] = KIND_GR;
              end
              if ((x6_low == 6'h38) | (x6_low == 6'h39)) begin
                kind[0] = KIND_GR;
                kind[1] = KIND_GR;
                kind[2] = KIND_GR;
              end
            end
            if (x3 == 3'd1) begin
              kind[1] = KIND_GR;
            end
            if (x3 == 3'd3) begin
              kind[1] = KIND_FR;
            end
            if (x3 == 3'd6) begin
              kind[0] = KIND_GR;
              allocate = 1'b1;
            end
          end
          4'h4: begin
            if (~bit_x & integer_load) begin
              kind[0] = KIND_GR;
              kind[1] = bit_m ? KIND_GR : KIND_NONE;
              kind[2] = KIND_GR;
            end
            if (~bit_x & ~bit_m & integer_store) begin
              kind[1] = KIND_GR;
              kind[2] = KIND_GR;
            end
            if (bit_x & ~bit_m) begin
              if ((x6_high <= 6'h0B) | (x6_high == 6'h20) | (x6_high == 6'h24)) begin
                kind[0] = KIND_GR;
                kind[1] = KIND_GR;
                kind[2] = KIND_GR;
              end
              if ((x6_high == 6'h12) | (x6_high == 6'h13) | (x6_high == 6'h16) | (x6_high == 6'h17) | (x6_high == 6'h28) | (x6_high == 6'h2C)) begin
                kind[0] = KIND_GR;
                kind[2] = KIND_GR;
              end
              if ((x6_high >= 6'h1C) & (x6_high <= 6'h1F)) begin
                kind[0] = KIND_GR;
                kind[1] = KIND_FR;
              end
              if ((x6_high == 6'h30) | (x6_high == 6'h34)) begin
                kind[1] = KIND_GR;
                kind[2] = KIND_GR;
              end
            end
          end
          4'h5: begin
            if (integer_load) begin
              kind[0] = KIND_GR;
              kind[2] = KIND_GR;
            end
            if (integer_store) begin
              kind[1] = KIND_GR;
              kind[2] = KIND_GR;
            end
          end
          4'h6: begin
            if (~bit_x & float_load) begin
              kind[0] = KIND_FR;
              kind[1] = bit_m ? KIND_GR : KIND_NONE;
              kind[2] = KIND_GR;
            end
            if (~bit_x & line_prefetch) begin
              kind[1] = bit_m ? KIND_GR : KIND_NONE;
              kind[2] = KIND_GR;
            end
            if (~bit_x & ~bit_m & float_store) begin
              kind[1] = KIND_FR;
              kind[2] = KIND_GR;
            end
            if (bit_x & float_pair) begin
              kind[0] = KIND_FR;
              kind[1] = KIND_FR;
              kind[2] = KIND_GR;
            end
            if (bit_x & ~bit_m & (x6_high >= 6'h1C) & (x6_high <= 6'h1F)) begin
              kind[0] = KIND_FR;
              kind[1] = KIND_GR;
            end
          end
          4'h7: begin
            if (float_load) begin
              kind[0] = KIND_FR;
              kind[2] = KIND_GR;
            end
            if (line_prefetch) begin
              kind[2] = KIND_GR;
            end
            if (float_store) begin
              kind[1] = KIND_FR;
              kind[2] = KIND_GR;
            end
          end
          default: begin
          end
        endcase
      end
      CLASS_I: begin
        case (major)
          4'h0: begin
            if ((x3 == 3'd0) & (((x6_low >= 6'h10) & (x6_low <= 6'h1D) & (x6_low[1:0] != 2'd3) & (x6_low != 6'h1A)) | ((x6_low >= 6'h30) & (x6_low <= 6'h33)))) begin
              kind[0] = KIND_GR;
            end
            if ((x3 == 3'd0) & (x6_low >= 6'h10) & (x6_low <= 6'h1D) & (x6_low[1:0] != 2'd3) & (x6_low != 6'h1A)) begin
              kind[2] = KIND_GR;
            end
            if (((x3 == 3'd0) & (x6_low == 6'h2A)) | (x3 == 3'd1) | (x3 == 3'd3) | (x3 == 3'd7)) begin
              kind[1] = KIND_GR;
            end
          end
          4'h4: begin
            kind[0] = KIND_GR;
            kind[1] = KIND_GR;
            kind[2] = KIND_GR;
          end
          4'h5: begin
            case (x3)
              3'd0, 3'd1: begin
                kind[0] = KIND_PR;
                kind[2] = (syllable[13] & syllable[19]) ? KIND_NONE : KIND_GR;
                kind[3] = KIND_PR;
              end
              3'd2, 3'd7: begin
                kind[0] = KIND_GR;
                kind[2] = KIND_GR;
              end
              3'd3: begin
                kind[0] = KIND_GR;
                kind[1] = syllable[26] ? KIND_NONE : KIND_GR;
              end
              3'd6: begin
                kind[0] = KIND_GR;
                kind[1] = KIND_GR;
                kind[2] = KIND_GR;
              end
              default: begin
              end
            endcase
          end
          4'h7: begin
            // Multimedia formats, by za, x2a, zb and ve, then by x2c and x2b
            case (multimedia)
              5'b00010: begin
                if ((pair_x2[0] == 1'b1) | (pair_x2 == 4'h0) | (pair_x2 == 4'h2) | (pair_x2 == 4'h4)) begin
                  kind[0] = KIND_GR;
                  kind[1] = KIND_GR;
                  kind[2] = KIND_GR;
                end
              end
              5'b10000, 5'b10010: begin
                if ((pair_x2 == 4'h0) | (pair_x2 == 4'h2) | (pair_x2 == 4'h4)) begin
                  kind[0] = KIND_GR;
                  kind[1] = KIND_GR;
                  kind[2] = KIND_GR;
                end
              end
              5'b01000: begin
                if (pair_x2 inside {4'h1, 4'h4, 4'h5, 4'h6, 4'h8, 4'hA, 4'hB}) begin
                  kind[0] = KIND_GR;
                  kind[1] = KIND_GR;
                  kind[2] = KIND_GR;
                end
              end
              5'b01010: begin
                if (pair_x2 inside {4'h0, 4'h2, 4'h3, 4'h4, 4'h6, 4'h7, 4'h8, 4'hA, 4'hD, 4'hF}) begin
                  kind[0] = KIND_GR;
                  kind[1] = KIND_GR;
                  kind[2] = KIND_GR;
                end
              end
              5'b11000: begin
                if (pair_x2 inside {4'h2, 4'h4, 4'h6, 4'h8, 4'hA}) begin
                  kind[0] = KIND_GR;
                  kind[1] = KIND_GR;
                  kind[2] = KIND_GR;
                end
              end
              5'b01100: begin
                if (pair_x2 == 4'hA) begin
                  kind[0] = KIND_GR;
                  kind[1] = KIND_GR;
                end
              end
              5'b01110: begin
                if ((pair_x2 == 4'hA) | (pair_x2 == 4'h5)) begin
                  kind[0] = KIND_GR;
                  kind[1] = KIND_GR;
                end
              end
              5'b11100: begin
                if (pair_x2 == 4'h5) begin
                  kind[0] = KIND_GR;
                  kind[1] = KIND_GR;
                end
              end
              5'b00110: begin
                if (pair_x2 inside {4'h1, 4'h3, 4'h9, 4'hD}) begin
                  kind[0] = KIND_GR;
                  kind[2] = KIND_GR;
                end
              end
              5'b10100: begin
                if ((pair_x2 == 4'h1) | (pair_x2 == 4'h3)) begin
                  kind[0] = KIND_GR;
                  kind[2] = KIND_GR;
                end
              end
              default: begin
              end
            endcase
          end
          default: begin
          end
        endcase
      end
      CLASS_A: begin
        case (major)
          4'h8: begin
            if ((x2a == 2'd0) & ~syllable[33] & ((x4 <= 4'h4) | (x4 == 4'h6))) begin
              kind[0] = KIND_GR;
              kind[1] = KIND_GR;
              kind[2] = KIND_GR;
            end
            if ((x2a == 2'd1) & ~syllable[33]) begin
              kind[0] = KIND_GR;
              kind[1] = KIND_GR;
              kind[2] = KIND_GR;
            end
            if ((x2a == 2'd0) & ~syllable[33] & ((x4 == 4'h9) | (x4 == 4'hB))) begin
              kind[0] = KIND_GR;
              kind[2] = KIND_GR;
            end
            if (x2a[1] & ~syllable[33]) begin
              kind[0] = KIND_GR;
              kind[2] = KIND_GR;
            end
          end
          4'h9: begin
            kind[0] = KIND_GR;
            kind[2] = KIND_GR;
            short_base = 1'b1;
          end
          4'hC, 4'hD, 4'hE: begin
            kind[0] = KIND_PR;
            kind[1] = syllable[35] ? KIND_NONE : KIND_GR;
            kind[2] = KIND_GR;
            kind[3] = KIND_PR;
          end
          default: begin
          end
        endcase
      end
      CLASS_F: begin
        case (major)
          4'h0, 4'h1: begin
            if (syllable[33]) begin
              kind[0] = KIND_FR;
              kind[1] = syllable[36] ? KIND_NONE : KIND_FR;
              kind[2] = KIND_FR;
              kind[3] = KIND_PR;
            end else if ((x6_low >= 6'h10) & (x6_low <= 6'h17) & (x6_low != 6'h13)) begin
              kind[0] = KIND_FR;
              kind[1] = KIND_FR;
              kind[2] = KIND_FR;
            end else if (major[0] & (x6_low >= 6'h30) & (x6_low <= 6'h37)) begin
              kind[0] = KIND_FR;
              kind[1] = KIND_FR;
              kind[2] = KIND_FR;
            end else if (~major[0] & ((x6_low == 6'h28) | ((x6_low >= 6'h2C) & (x6_low <= 6'h2F)) | ((x6_low >= 6'h34) & (x6_low <= 6'h36)) | ((x6_low >= 6'h39) & (x6_low <= 6'h3D)))) begin
              kind[0] = KIND_FR;
              kind[1] = KIND_FR;
              kind[2] = KIND_FR;
            end else if (((x6_low >= 6'h18) & (x6_low <= 6'h1B)) | (~major[0] & (x6_low == 6'h1C))) begin
              kind[0] = KIND_FR;
              kind[1] = KIND_FR;
            end
          end
          4'h4, 4'h5: begin
            kind[0] = KIND_PR;
            kind[1] = KIND_FR;
            kind[2] = major[0] ? KIND_NONE : KIND_FR;
            kind[3] = KIND_PR;
          end
          4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE: begin
            kind[0] = KIND_FR;
            kind[1] = KIND_FR;
            kind[2] = KIND_FR;
            kind[3] = KIND_FR;
          end
          default: begin
          end
        endcase
      end
      CLASS_LI: begin
        if (major == 4'h6) begin
          kind[0] = KIND_GR;
        end
      end
      default: begin
      end
    endcase
  end

  // Split the frame values
  // The bases arrive already reduced modulo their region size.
  logic [6:0] sof;
  logic [3:0] sor;
  logic [6:0] rrb_gr;
  logic [6:0] rrb_fr;
  logic [5:0] rrb_pr;
  logic [6:0] bof;

  assign sof = rename_frame[FRAME_SOF +: 7];
  assign sor = rename_frame[FRAME_SOR +: 4];
  assign rrb_gr = rename_frame[FRAME_RRB_GR +: 7];
  assign rrb_fr = rename_frame[FRAME_RRB_FR +: 7];
  assign rrb_pr = rename_frame[FRAME_RRB_PR +: 6];
  assign bof = rename_frame[FRAME_BOF +: 7];

  // Rename a general register
  function automatic logic [6:0] rename_gr(input logic [6:0] register, input logic [3:0] groups, input logic [6:0] rotation, input logic [6:0] frame_base);
    logic [6:0] stacked;
    logic [6:0] limit;
    logic [7:0] rotated;
    logic [7:0] placed;
    if (register < 7'd32) begin
      return register;
    end
    stacked = register - 7'd32;
    limit = {groups, 3'd0};
    rotated = {1'b0, stacked};
    if (stacked[6:3] < groups) begin
      rotated = {1'b0, stacked} + {1'b0, rotation};
      if (rotated >= {1'b0, limit}) begin
        rotated = rotated - {1'b0, limit};
      end
    end

    // A rotated index can pass 95 when sor is above 12, so two corrections may be needed.
    placed = rotated + {1'b0, frame_base};
    if (placed >= 8'd192) begin
      placed = placed - 8'd192;
    end else if (placed >= 8'd96) begin
      placed = placed - 8'd96;
    end
    return placed[6:0] + 7'd32;
  endfunction

  // Rename a floating-point register
  function automatic logic [6:0] rename_fr(input logic [6:0] register, input logic [6:0] rotation);
    logic [7:0] placed;
    if (register < 7'd32) begin
      return register;
    end
    placed = {1'b0, register - 7'd32} + {1'b0, rotation};
    if (placed >= 8'd96) begin
      placed = placed - 8'd96;
    end
    return placed[6:0] + 7'd32;
  endfunction

  // Rename a predicate register
  function automatic logic [5:0] rename_pr(input logic [5:0] register, input logic [5:0] rotation);
    logic [6:0] placed;
    if (register < 6'd16) begin
      return register;
    end
    placed = {1'b0, register - 6'd16} + {1'b0, rotation};
    if (placed >= 7'd48) begin
      placed = placed - 7'd48;
    end
    return placed[5:0] + 6'd16;
  endfunction

  // Rename fields 1 to 4
  logic [6:0] field [4];
  logic [6:0] renamed [4];
  logic [3:0] beyond_frame;
  logic [6:0] frame_size [4];

  // Check alloc's target against the frame that alloc makes
  assign frame_size[0] = allocate ? syllable[19:13] : sof;
  assign frame_size[1] = sof;
  assign frame_size[2] = sof;
  assign frame_size[3] = sof;

  assign field[0] = syllable[12:6];
  assign field[1] = syllable[19:13];
  assign field[2] = short_base ? {5'd0, syllable[21:20]} : syllable[26:20];
  assign field[3] = syllable[33:27];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      case (kind[index])
        KIND_GR: renamed[index] = rename_gr(field[index], sor, rrb_gr, bof);
        KIND_FR: renamed[index] = rename_fr(field[index], rrb_fr);
        KIND_PR: renamed[index] = {1'b0, rename_pr(field[index][5:0], rrb_pr)};
        default: renamed[index] = 7'd0;
      endcase
      beyond_frame[index] = (kind[index] == KIND_GR) & (field[index] >= 7'd32) & ((field[index] - 7'd32) >= frame_size[index]);
    end
  end

  // Assemble the operation
  always_comb begin
    op = '0;
    op[OP_SYLLABLE +: SYLLABLE_W] = syllable;
    op[OP_EXTENSION +: SYLLABLE_W] = extension;
    op[OP_REG1 +: 7] = renamed[0];
    op[OP_REG2 +: 7] = renamed[1];
    op[OP_REG3 +: 7] = renamed[2];
    op[OP_REG4 +: 7] = renamed[3];
    op[OP_QP +: 6] = rename_pr(syllable[5:0], rrb_pr);
    op[OP_KIND +: 8] = {kind[3], kind[2], kind[1], kind[0]};
    op[OP_THREAD +: THREAD_W] = d1_thread;
    op[OP_SLOT +: SLOT_W] = d1_slot[BUNDLE*SLOT_W +: SLOT_W];
    op[OP_POSITION +: 2] = 2'(POSITION);
    op[OP_CLASS +: CLASS_W] = lane_class;
    op[OP_STOP] = d1_lane_stop[LANE];
    op[OP_TAKEN] = d1_lane_taken[LANE];
    op[OP_FIRST] = d1_lane_first[LANE];
    op[OP_LAST] = d1_lane_last[LANE];
    op[OP_FRAME_CHANGE] = d1_lane_frame_change[LANE];
    op[OP_OUT_OF_FRAME] = |beyond_frame;
    op[OP_FAULT +: 2] = d1_fault[BUNDLE*2 +: 2];
    op[OP_ILLEGAL] = d1_illegal[BUNDLE];
    op[OP_PARITY] = d1_parity[BUNDLE];
    op[OP_SPLIT] = d1_split;
    op[OP_GROUP +: GROUP_W] = d1_group;
  end

endmodule
