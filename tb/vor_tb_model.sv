// Scoreboard model of the repacker, the testbench's copy of model/vor_model.py
package vor_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  import vor_pkg::*;

  localparam int COMPONENTS = 32;
  localparam int SLOTS = 512;
  localparam bit [31:0] ID_VALUE = 32'h564F_5201;
  localparam bit [31:0] CONFIG_VALUE = 32'(SLICES) | (32'(NUM_SETS) << 4) | (32'(MERGE_RECORDS) << 8);

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONFIG = 12'h004;
  localparam bit [11:0] ADDR_ERR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_ERR_COUNT0 = 12'h010;
  localparam bit [11:0] ADDR_TRI_COUNT = 12'h020;
  localparam bit [11:0] ADDR_REC_COUNT = 12'h024;

  // xorshift64, so that every simulator draws the same traffic for a seed.
  // It stays in a class because Verilator copies a package function into
  // every caller but builds a class method once, and the copied record loops
  // made the bench several times slower to compile.
  class random_source;
    static bit [63:0] state = 64'h2545_F491_4F6C_DD1D;

    // splitmix64 of the seed, so that neighbouring seeds start far apart
    static function void seed(int unsigned value);
      bit [63:0] mixed;
      mixed = 64'(value) + 64'h9E37_79B9_7F4A_7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      state = mixed ^ (mixed >> 31);
      if (state == 0)
        state = 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    static function bit [RECORD_W-1:0] record();
      bit [RECORD_W-1:0] value;
      for (int i = 0; i < RECORD_W / 32; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  function automatic void rng_seed(int unsigned seed);
    random_source::seed(seed);
  endfunction

  function automatic bit [31:0] rand32();
    return random_source::next();
  endfunction

  function automatic int below(int limit);
    return int'(rand32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [RECORD_W-1:0] rand_record();
    return random_source::record();
  endfunction

  function automatic bit [DESC_W-1:0] make_desc(bit [REF_W-1:0] ref0, bit [REF_W-1:0] ref1,
                                               bit [REF_W-1:0] ref2, bit rel);
    return {rel, ref2, ref1, ref0};
  endfunction

  // One expected setup beat. src_allowed[p] has bit v set when su_src may give v
  // for position p, because a kept reference can sit at two previous positions.
  typedef struct {
    bit rec;
    bit [2:0] pos;
    bit last;
    bit [2:0][3:0] src_allowed;
    bit [REF_W-1:0] record_ref;
    bit known;
    bit [RECORD_W-1:0] data;
    bit [31:0] defined;
  } beat_t;

  class repacker_model;

    bit hold [SLICES][GROUPS];
    bit [31:0] store [SLICES][SLOTS][COMPONENTS];
    bit [31:0] defined [SLICES][SLOTS];
    bit have_previous;
    bit [2:0][REF_W-1:0] previous;
    bit previous_rel;
    bit [4*SLICES-1:0] err_status;
    bit [31:0] err_count [ERROR_KINDS];
    bit [31:0] tri_count;
    bit [31:0] rec_count;
    beat_t expected [$];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      foreach (hold[s, g])
        hold[s][g] = 0;
      foreach (defined[s, i])
        defined[s][i] = 0;
      have_previous = 0;
      previous = '0;
      previous_rel = 0;
      err_status = '0;
      foreach (err_count[k])
        err_count[k] = 0;
      tri_count = 0;
      rec_count = 0;
      expected.delete();
    endfunction

    function void error(int slice_index, int kind);
      err_status[4*slice_index + kind] = 1'b1;
      if (err_count[kind] != '1)
        err_count[kind]++;
    endfunction

    function bit held(bit [REF_W-1:0] record_ref);
      return hold[record_ref[10:9]][record_ref[8:5]];
    endfunction

    // A held group must never be offered. Returns the fault, or "".
    function string hand_out(int slice_index, bit [SLOT_W-1:0] slot);
      if (slot[4:0] != 0 || hold[slice_index][slot[8:5]])
        return $sformatf("slice %0d handed out slot 0x%03x, which is not a free group", slice_index, slot);
      hold[slice_index][slot[8:5]] = 1;
      for (int lane = 0; lane < LANES; lane++)
        defined[slice_index][int'(slot) + lane] = '0;
      return "";
    endfunction

    // Returns the error kind, or -1 for a write that lands.
    function int write(int slice_index, bit [SLOT_W-1:0] slot, bit [4:0] comp, bit [LANES-1:0] mask,
                       bit [RECORD_W-1:0] lanes);
      if (slot[4:0] != 0) begin
        error(slice_index, ERR_WRITE_MISALIGNED);
        return ERR_WRITE_MISALIGNED;
      end
      if (!hold[slice_index][slot[8:5]]) begin
        error(slice_index, ERR_WRITE_UNHELD);
        return ERR_WRITE_UNHELD;
      end

      // pair rule: either lane active writes both halves of the word
      for (int pair = 0; pair < LANES / 2; pair++)
        if (mask[2*pair +: 2] != 0)
          for (int lane = 2 * pair; lane < 2 * pair + 2; lane++) begin
            store[slice_index][int'(slot) + lane][comp] = lanes[32*lane +: 32];
            defined[slice_index][int'(slot) + lane][comp] = 1'b1;
          end
      return -1;
    endfunction

    // A descriptor accepted: its beats go onto expected.
    function void descriptor(bit [DESC_W-1:0] desc);
      bit [2:0][REF_W-1:0] refs;
      bit rel;
      bit [2:0][3:0] src_allowed;
      bit [REF_W-1:0] read_ref [$];
      bit [2:0] read_pos [$];
      beat_t beats [$];
      beat_t beat;
      bit drop_reuse;

      refs = desc[32:0];
      rel = desc[33];
      tri_count++;

      // reuse filter
      drop_reuse = have_previous && previous_rel;
      for (int p = 0; p < 3; p++) begin
        int found;
        src_allowed[p] = '0;
        if (have_previous && !(drop_reuse && refs[p][10:5] == previous[0][10:5]))
          for (int q = 0; q < 3; q++)
            if (previous[q] == refs[p])
              src_allowed[p][q] = 1'b1;
        if (src_allowed[p] != 0)
          continue;
        src_allowed[p] = 4'b1000;
        found = -1;
        foreach (read_ref[i])
          if (read_ref[i] == refs[p])
            found = i;
        if (found < 0) begin
          read_ref.push_back(refs[p]);
          read_pos.push_back(3'b001 << p);
        end else begin
          read_pos[found][p] = 1'b1;
        end
      end

      // reads, then the release
      foreach (read_ref[i]) begin
        int s;
        int slot;
        beat = '{default: '0};
        beat.rec = 1;
        beat.pos = read_pos[i];
        beat.record_ref = read_ref[i];
        s = int'(read_ref[i][10:9]);
        slot = int'(read_ref[i][8:0]);
        if (held(read_ref[i])) begin
          beat.known = 1;
          beat.defined = defined[s][slot];
          for (int c = 0; c < COMPONENTS; c++)
            beat.data[32*c +: 32] = store[s][slot][c];
        end else begin
          error(s, ERR_READ_FREE);
        end
        beats.push_back(beat);
      end
      if (rel) begin
        if (held(refs[0]))
          hold[refs[0][10:9]][refs[0][8:5]] = 0;
        else
          error(int'(refs[0][10:9]), ERR_RELEASE_UNHELD);
      end

      if (beats.size() == 0) begin
        beat = '{default: '0};
        beats.push_back(beat);
      end
      beat = beats.pop_back();
      beat.last = 1;
      beat.src_allowed = src_allowed;
      beats.push_back(beat);
      foreach (beats[i])
        expected.push_back(beats[i]);

      previous = refs;
      previous_rel = rel;
      have_previous = 1;
    endfunction

    // component comp of the 32 slots of a group, as a write would carry it
    function bit [RECORD_W-1:0] component(int slice_index, bit [SLOT_W-1:0] base, bit [4:0] comp);
      bit [RECORD_W-1:0] lanes;
      for (int lane = 0; lane < LANES; lane++)
        lanes[32*lane +: 32] = store[slice_index][int'(base) + lane][comp];
      return lanes;
    endfunction

    function void beat_taken(bit rec);
      if (rec)
        rec_count++;
    endfunction

    // APB registers
    function bit [31:0] register(bit [11:0] addr, output bit slverr);
      bit [11:0] word;
      word = {addr[11:2], 2'b00};
      slverr = 0;
      case (word)
        ADDR_ID: return ID_VALUE;
        ADDR_CONFIG: return CONFIG_VALUE;
        ADDR_ERR_STATUS: return 32'(err_status);
        ADDR_ERR_COUNT0, ADDR_ERR_COUNT0 + 4, ADDR_ERR_COUNT0 + 8, ADDR_ERR_COUNT0 + 12:
          return err_count[(word - ADDR_ERR_COUNT0) / 4];
        ADDR_TRI_COUNT: return tri_count;
        ADDR_REC_COUNT: return rec_count;
        default: begin
          slverr = 1;
          return '0;
        end
      endcase
    endfunction

    // Returns slverr.
    function bit register_write(bit [11:0] addr, bit [31:0] wdata);
      bit [11:0] word;
      word = {addr[11:2], 2'b00};
      case (word)
        ADDR_ERR_STATUS: err_status &= ~wdata[4*SLICES-1:0];
        ADDR_ERR_COUNT0, ADDR_ERR_COUNT0 + 4, ADDR_ERR_COUNT0 + 8, ADDR_ERR_COUNT0 + 12:
          err_count[(word - ADDR_ERR_COUNT0) / 4] = 0;
        ADDR_TRI_COUNT: tri_count = 0;
        ADDR_REC_COUNT: rec_count = 0;
        default: return 1;
      endcase
      return 0;
    endfunction

  endclass

endpackage
