// Rance-EGR reference model

package egr_ref_model_pkg;

  localparam int PORTS = 4;
  localparam int CHANNELS = 4;
  localparam int CELLS = 65536;
  localparam int WINDOW = 64;
  localparam int BANKS = 8;
  localparam int HISTORY = 512;
  localparam int LATENCY_BOUND = 7;
  localparam int COUNT_MASK = 32'h003F_FFFF;

  // A word leaves the retire cursor into the two-entry output stage before it is transferred,
  // so the block may free a slot while up to this many of its words still wait on the port bus
  localparam int OUTPUT_WORDS = 2;

  // Counter kinds in AHB address order
  localparam int PKT_COUNT = 0;
  localparam int CELL_COUNT = 1;
  localparam int DROP_COUNT = 2;
  localparam int ERROR_COUNT = 3;

  typedef struct packed {
    logic [255:0] data;
    logic start;
    logic last;
    logic [4:0] empty;
    logic error;
    logic [14:0] meta;
  } egr_word_t;

  // xorshift64* generator, kept apart from $urandom so that runs repeat exactly
  class egr_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'hD1B5_4A32_D192_ED03;
      if (state == 0) state = 64'h1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Values are masked here, so that a later cast never depends on truncation
    function longint unsigned bits(int width);
      return (width >= 64) ? next64() : next64() & ((64'd1 << width) - 1);
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      if (high <= low) return low;
      span = longint'(high - low + 1);
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) value[64*i +: 64] = next64();
      return value;
    endfunction
  endclass

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Cell content is a hash of pointer, beat and the epoch of the packet that stored it
  function automatic logic [255:0] beat_data(int pointer, int beat, int epoch);
    logic [255:0] data;
    logic [63:0] key;
    key = {epoch[31:0], pointer[15:0], 14'd0, beat[1:0]};
    for (int i = 0; i < 4; i++) data[64*i +: 64] = mix64(key ^ (64'h0100_0000_0000_0001 * (i + 1)));
    return data;
  endfunction

  function automatic int cells_of(int length);
    return (length <= 128) ? 1 : (length + 127) / 128;
  endfunction

  function automatic int words_of(int length);
    return (length <= 32) ? 1 : (length + 31) / 32;
  endfunction

  function automatic int empty_of(int length);
    return (length == 0) ? 0 : (32 - length % 32) % 32;
  endfunction

  // One packet as the scheduler, the write side and the buffer see it
  class egr_packet;
    int id;
    int epoch;
    int port;
    int length;
    bit cut_through;
    bit [14:0] meta;
    int cells;
    int words;
    int pointer[];
    int cell_words[];
    bit [3:0] beat_error[];
    int base;
    int accept_cycle;
    int counted_cycle[];
    int link_read_cycle[];
    int read_cycle[];
    int stored;
    bit complete;
    bit abandoned;

    function new(int id, int epoch, int port, int length, bit cut_through, bit [14:0] meta);
      this.id = id;
      this.epoch = epoch;
      this.port = port;
      this.length = length;
      this.cut_through = cut_through;
      this.meta = meta;
      cells = cells_of(length);
      words = words_of(length);
      pointer = new[cells];
      cell_words = new[cells];
      beat_error = new[cells];
      counted_cycle = new[cells];
      link_read_cycle = new[cells];
      read_cycle = new[cells];
      for (int k = 0; k < cells; k++) begin
        cell_words[k] = (k == cells - 1) ? words - 4 * (cells - 1) : 4;
        beat_error[k] = 4'b0000;
        counted_cycle[k] = -1;
        link_read_cycle[k] = -1;
        read_cycle[k] = -1;
      end
      base = 0;
      accept_cycle = -1;
      stored = 0;
      complete = 0;
      abandoned = 0;
    endfunction

    function logic [45:0] descriptor();
      logic [45:0] value;
      value[45:31] = meta;
      value[30] = cut_through;
      value[29:16] = length[13:0];
      value[15:0] = pointer[0][15:0];
      return value;
    endfunction

    // Error of the end word: length 0, or an error flag on any beat that is sent
    function bit end_error();
      bit result;
      result = (length == 0);
      for (int k = 0; k < cells; k++)
        for (int j = 0; j < cell_words[k]; j++)
          if (beat_error[k][j]) result = 1;
      return result;
    endfunction

    function egr_word_t word(int k, int j);
      egr_word_t value;
      value.data = beat_data(pointer[k], j, epoch);
      value.start = (k == 0) && (j == 0);
      value.last = (k == cells - 1) && (j == cell_words[k] - 1);
      value.empty = value.last ? 5'(empty_of(length)) : 5'd0;
      value.error = value.last ? end_error() : 1'b0;
      value.meta = value.start ? meta : 15'd0;
      return value;
    endfunction

    function string name();
      return $sformatf("packet %0d (port %0d, %0d bytes, %0d cells, %s)", id, port, length, cells,
                       cut_through ? "cut-through" : "store-and-forward");
    endfunction
  endclass

  // Shared buffer: cell contents, error flags and the link list
  class egr_buffer_store;
    int epoch[CELLS];
    bit [3:0] error[CELLS];
    int link[CELLS];
    bit used[CELLS];
    egr_packet owner[CELLS];
    int owner_k[CELLS];
    egr_packet reader[CELLS];
    int reader_k[CELLS];
    int used_count;
    bit lifo;
    int free_stack[$];
    int reused;
    egr_rng rng;

    function new(egr_rng rng);
      this.rng = rng;
      for (int c = 0; c < CELLS; c++) begin
        epoch[c] = 0;
        error[c] = 4'(rng.bits(4));
        link[c] = int'(rng.next64() & 64'hFFFF);
        used[c] = 0;
        owner[c] = null;
        owner_k[c] = -1;
        reader[c] = null;
        reader_k[c] = -1;
      end
      used_count = 0;
      lifo = 0;
      reused = 0;
    endfunction

    // Take a free pointer, optionally in a given bank
    function int take(int bank);
      int c;
      if (used_count > CELLS - 4096) return -1;

      // Reuse the latest released cell first
      if (lifo) begin
        for (int i = free_stack.size() - 1; i >= 0; i--) begin
          c = free_stack[i];
          if (used[c]) begin
            free_stack.delete(i);
            continue;
          end
          if (bank >= 0 && (c & 7) != bank) continue;
          free_stack.delete(i);
          used[c] = 1;
          used_count++;
          reused++;
          return c;
        end
      end

      do begin
        c = int'(rng.next64() & 64'hFFFF);
        if (bank >= 0) c = (c & 32'hFFF8) | bank;
      end while (used[c]);
      used[c] = 1;
      used_count++;
      return c;
    endfunction

    // Pick pointers, in any bank or alternating between banks base and base + 1
    function bit assign_cells(egr_packet pkt, int bank_base, int phase);
      for (int k = 0; k < pkt.cells; k++) begin
        int bank;
        bank = (bank_base < 0) ? -1 : bank_base + (phase + k) % 2;
        pkt.pointer[k] = take(bank);
        if (pkt.pointer[k] < 0) return 0;
        owner[pkt.pointer[k]] = pkt;
        owner_k[pkt.pointer[k]] = k;
      end
      return 1;
    endfunction

    // Write one cell: content, error flags and the link that points to it
    // A cell that the block read too early may already belong to a later packet, and is not written over.
    function void store_cell(egr_packet pkt, int k);
      int c;
      c = pkt.pointer[k];
      if (owner[c] == pkt) begin
        epoch[c] = pkt.epoch;
        error[c] = pkt.beat_error[k];
      end
      if (k > 0 && owner[pkt.pointer[k-1]] == pkt) link[pkt.pointer[k-1]] = c;
    endfunction

    // Store-and-forward packets are whole, links included, before the descriptor
    function void store_packet(egr_packet pkt);
      for (int k = 0; k < pkt.cells; k++) store_cell(pkt, k);
      link[pkt.pointer[pkt.cells-1]] = int'(rng.next64() & 64'hFFFF);
      pkt.stored = pkt.cells;
    endfunction

    // Cut-through cells hold stale content and links until the write side stores them
    function void scramble_links(egr_packet pkt);
      for (int k = 0; k < pkt.cells; k++) link[pkt.pointer[k]] = int'(rng.next64() & 64'hFFFF);
    endfunction

    function void release_cell(egr_packet pkt, int k);
      int c;
      c = pkt.pointer[k];
      if (!used[c] || owner[c] != pkt) return;
      used[c] = 0;
      used_count--;
      owner[c] = null;
      owner_k[c] = -1;
      if (lifo) free_stack.push_back(c);
    endfunction

    // The buffer frees a cell at its data read and may hand it to the next packet at once
    function void data_read(egr_packet pkt, int k);
      reader[pkt.pointer[k]] = pkt;
      reader_k[pkt.pointer[k]] = k;
      release_cell(pkt, k);
    endfunction

    function void release_packet(egr_packet pkt);
      for (int k = 0; k < pkt.cells; k++) release_cell(pkt, k);
    endfunction
  endclass

  // One ring slot of a port, in stream order
  class egr_cell_slot;
    egr_packet pkt;
    int k;
    int first_word;
    bit issued;
    int issue_cycle;
    bit [3:0] arrived;

    function new(egr_packet pkt, int k, int first_word);
      this.pkt = pkt;
      this.k = k;
      this.first_word = first_word;
      issued = 0;
      issue_cycle = -1;
      arrived = 4'b0000;
    endfunction
  endclass

  class egr_port_model;
    int index;
    egr_packet packets[$];
    egr_cell_slot slots[$];
    int slot_base;
    int free_count;
    int positions;
    int cursor_word;
    int words_done;
    int words_total;
    int ct_base;
    int outstanding;
    int last_activity;
    int last_ready_low;
    int latency_start[int];
    int beat_cycle[int];
    int beats_now[$];
    int unsigned counter[4];
    int unsigned history[4][HISTORY];

    function new(int index);
      this.index = index;
      clear();
      for (int kind = 0; kind < 4; kind++)
        for (int i = 0; i < HISTORY; i++) history[kind][i] = 0;
    endfunction

    function void clear();
      packets.delete();
      slots.delete();
      slot_base = 0;
      free_count = 0;
      positions = 0;
      cursor_word = 0;
      words_done = 0;
      words_total = 0;
      ct_base = 0;
      outstanding = 0;
      last_activity = 0;
      last_ready_low = 0;
      latency_start.delete();
      beat_cycle.delete();
      beats_now.delete();
      for (int kind = 0; kind < 4; kind++) counter[kind] = 0;
    endfunction

    function bit has_word();
      return packets.size() != 0;
    endfunction

    // The cursor cell is the first slot past the words already sent
    function egr_cell_slot cursor_slot();
      int index_now;
      index_now = 0;
      while (index_now < slots.size() && slots[index_now].first_word + slots[index_now].pkt.cell_words[slots[index_now].k] <= words_done)
        index_now++;
      if (index_now >= slots.size()) return null;
      return slots[index_now];
    endfunction

    function bit idle();
      return packets.size() == 0 && slots.size() == 0 && outstanding == 0;
    endfunction
  endclass

  class egr_ref_model;
    egr_buffer_store store;
    egr_port_model port[PORTS];
    int errors;
    int error_limit;
    int bank_last[BANKS];
    int issue_last_cycle;
    int issue_last_port;
    int latency_max;
    int latency_count;
    int latency_case_max;
    int latency_case_count;
    int latency_worst_port;
    int latency_worst_cycle;
    int link_lead_min;
    int link_lead_count;
    bit verbose;

    function new(egr_buffer_store store);
      this.store = store;
      for (int p = 0; p < PORTS; p++) port[p] = new(p);
      errors = 0;
      error_limit = 25;
      for (int b = 0; b < BANKS; b++) bank_last[b] = -100;
      issue_last_cycle = -100;
      issue_last_port = -1;
      latency_max = 0;
      latency_count = 0;
      latency_case_max = 0;
      latency_case_count = 0;
      latency_worst_port = -1;
      latency_worst_cycle = -1;
      link_lead_min = 1 << 30;
      link_lead_count = 0;
      verbose = 0;
    endfunction

    function void fail(int t, string message);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", t, message);
    endfunction

    // Core reset: every accepted packet is abandoned and the counters restart
    function void reset(int t, ref egr_packet abandoned[$]);
      for (int p = 0; p < PORTS; p++) begin
        foreach (port[p].packets[i]) begin
          port[p].packets[i].abandoned = 1;
          abandoned.push_back(port[p].packets[i]);
        end
        port[p].clear();
        port[p].last_ready_low = t;
      end
      issue_last_port = -1;
    endfunction

    function void accept(int t, egr_packet pkt);
      egr_port_model pm;
      pm = port[pkt.port];
      pkt.accept_cycle = t;
      if (pkt.cut_through) begin
        pkt.base = pm.ct_base;
        pm.ct_base = (pm.ct_base + pkt.cells) & COUNT_MASK;
      end
      pm.packets.push_back(pkt);
      for (int k = 0; k < pkt.cells; k++) begin
        egr_cell_slot slot;
        slot = new(pkt, k, pm.words_total);
        pm.slots.push_back(slot);
        pm.words_total += pkt.cell_words[k];
      end
      pm.positions += pkt.cells;
      pm.last_activity = t;
    endfunction

    // Issue rules: bank spacing, port alternation, allocated tags, stored cells and links
    function int check_issue(int t, logic [15:0] pointer, logic [7:0] tag);
      int p;
      int s;
      int offset;
      int b;
      egr_port_model pm;
      egr_cell_slot slot;
      egr_packet pkt;
      p = int'(tag[7:6]);
      s = int'(tag[5:0]);
      pm = port[p];
      b = int'(pointer[2:0]);
      if (issue_last_cycle == t - 1 && issue_last_port == p)
        fail(t, $sformatf("port %0d chosen in two consecutive cycles", p));
      if (t - bank_last[b] < 4)
        fail(t, $sformatf("bank %0d read again %0d cycles after its last read (cell 0x%04h)", b, t - bank_last[b], pointer));
      bank_last[b] = t;
      issue_last_cycle = t;
      issue_last_port = p;
      pm.counter[CELL_COUNT]++;
      pm.last_activity = t;
      offset = pm.free_count - pm.slot_base + ((s - pm.free_count) & (WINDOW - 1));
      if (offset >= pm.slots.size()) begin
        fail(t, $sformatf("port %0d read with tag seq %0d, not an allocated sequence number (head %0d, %0d cells known)",
                          p, s, pm.free_count & 63, pm.slot_base + pm.slots.size() - pm.free_count));
        return -1;
      end
      slot = pm.slots[offset];
      pkt = slot.pkt;
      if (slot.issued) begin
        fail(t, $sformatf("port %0d seq %0d read twice (cell 0x%04h, first read in cycle %0d)", p, s, pointer, slot.issue_cycle));
        return -1;
      end
      if (int'(pointer) != pkt.pointer[slot.k]) begin
        fail(t, $sformatf("port %0d seq %0d read cell 0x%04h, expected 0x%04h (cell %0d of %s)", p, s, pointer,
                          pkt.pointer[slot.k], slot.k, pkt.name()));
        return -1;
      end
      if (slot.k > 0 && (pkt.link_read_cycle[slot.k-1] < 0 || pkt.link_read_cycle[slot.k-1] + 4 >= t))
        fail(t, $sformatf("port %0d cell %0d of %s read before the link that names it returned", p, slot.k, pkt.name()));
      if (pkt.cut_through && (pkt.counted_cycle[slot.k] < 0 || pkt.counted_cycle[slot.k] >= t))
        fail(t, $sformatf("port %0d cell %0d of %s read before the write side counted it", p, slot.k, pkt.name()));
      if (slot.k < pkt.cells - 1 && (pkt.link_read_cycle[slot.k] < 0 || pkt.link_read_cycle[slot.k] >= t))
        fail(t, $sformatf("port %0d data read of cell %0d (0x%04h) of %s before its link read, so the buffer may reuse the cell", p,
                          slot.k, pointer, pkt.name()));
      slot.issued = 1;
      slot.issue_cycle = t;
      if (slot.k < pkt.cells - 1 && pkt.link_read_cycle[slot.k] >= 0) begin
        link_lead_count++;
        if (t - pkt.link_read_cycle[slot.k] < link_lead_min) link_lead_min = t - pkt.link_read_cycle[slot.k];
      end
      pkt.read_cycle[slot.k] = t;
      store.data_read(pkt, slot.k);
      pm.outstanding += CHANNELS;
      return pm.slot_base + offset;
    endfunction

    // Link reads: only of active cells with a successor that is already stored
    function void check_link(int t, logic [15:0] pointer);
      egr_packet pkt;
      int k;
      // Catch a link read that comes after the data read of the same use of the cell
      pkt = store.reader[int'(pointer)];
      k = store.reader_k[int'(pointer)];
      if (pkt != null && !pkt.abandoned && k < pkt.cells - 1 && pkt.link_read_cycle[k] < 0) begin
        fail(t, $sformatf("link read of cell %0d (0x%04h) of %s after its data read in cycle %0d", k, pointer, pkt.name(),
                          pkt.read_cycle[k]));
        pkt.link_read_cycle[k] = t;
        return;
      end
      pkt = store.owner[int'(pointer)];
      k = store.owner_k[int'(pointer)];
      if (pkt == null || pkt.accept_cycle < 0 || pkt.accept_cycle >= t || pkt.complete || pkt.abandoned) begin
        fail(t, $sformatf("link read of cell 0x%04h, which belongs to no accepted packet", pointer));
        return;
      end
      if (k == pkt.cells - 1) begin
        fail(t, $sformatf("link read of the last cell 0x%04h of %s", pointer, pkt.name()));
        return;
      end
      if (pkt.link_read_cycle[k] >= 0) begin
        fail(t, $sformatf("second link read of cell %0d of %s (first in cycle %0d)", k, pkt.name(), pkt.link_read_cycle[k]));
        return;
      end
      if (k > 0 && (pkt.link_read_cycle[k-1] < 0 || pkt.link_read_cycle[k-1] + 4 >= t))
        fail(t, $sformatf("link read of cell %0d of %s before its own pointer returned", k, pkt.name()));
      if (pkt.cut_through && (pkt.counted_cycle[k+1] < 0 || pkt.counted_cycle[k+1] >= t))
        fail(t, $sformatf("link read of cell %0d of %s before cell %0d was counted", k, pkt.name(), k + 1));
      pkt.link_read_cycle[k] = t;
    endfunction

    function void counted(int t, egr_packet pkt, int k);
      if (pkt.counted_cycle[k] < 0) pkt.counted_cycle[k] = t;
    endfunction

    function bit has_word(int p);
      return port[p].has_word();
    endfunction

    function egr_word_t expected_word(int p);
      egr_cell_slot slot;
      slot = port[p].cursor_slot();
      return slot.pkt.word(slot.k, port[p].words_done - slot.first_word);
    endfunction

    function string word_text(egr_word_t w);
      return $sformatf("start %0d end %0d empty %0d error %0d meta 0x%04h data %h..%h", w.start, w.last, w.empty, w.error,
                       w.meta, w.data[255:224], w.data[31:0]);
    endfunction

    // Compare a word on the port bus with the next word of that port
    function void check_word(int t, int p, egr_word_t seen);
      egr_word_t expect_word;
      egr_cell_slot slot;
      int j;
      if (!has_word(p)) begin
        fail(t, $sformatf("port %0d word on the bus with no packet pending: %s", p, word_text(seen)));
        return;
      end
      slot = port[p].cursor_slot();
      j = port[p].words_done - slot.first_word;
      expect_word = slot.pkt.word(slot.k, j);
      if (seen !== expect_word)
        fail(t, $sformatf("port %0d word %0d of cell %0d of %s\n    expected %s\n    seen     %s", p, j, slot.k,
                          slot.pkt.name(), word_text(expect_word), word_text(seen)));
      else if (!slot.arrived[j])
        fail(t, $sformatf("port %0d word %0d of cell %0d of %s sent before its beat returned", p, j, slot.k, slot.pkt.name()));
    endfunction

    // A transfer on the port bus; returns the packet that it completes
    function egr_packet transfer(int t, int p);
      egr_port_model pm;
      egr_cell_slot slot;
      egr_packet pkt;
      int j;
      int w;
      pm = port[p];
      if (!pm.has_word()) return null;
      slot = pm.cursor_slot();
      pkt = slot.pkt;
      j = pm.words_done - slot.first_word;
      w = pm.words_done;
      if (pm.latency_start.exists(w)) begin
        if (pm.last_ready_low < pm.latency_start[w]) begin
          int latency;
          latency = t - pm.latency_start[w];
          latency_count++;
          latency_case_count++;
          if (latency > latency_case_max) latency_case_max = latency;
          if (latency > latency_max) begin
            latency_max = latency;
            latency_worst_port = p;
            latency_worst_cycle = pm.latency_start[w];
          end
          assert (latency <= LATENCY_BOUND)
          else $error("port %0d word %0d of cell %0d of %s: next-in-order beat of cycle %0d left after %0d cycles",
                      p, j, slot.k, pkt.name(), pm.latency_start[w], latency);
          if (latency > LATENCY_BOUND)
            fail(t, $sformatf("return latency %0d above the bound on port %0d", latency, p));
        end
        pm.latency_start.delete(w);
      end
      pm.beat_cycle.delete(w);
      pm.words_done++;
      pm.last_activity = t;
      if (slot.k == pkt.cells - 1 && j == pkt.cell_words[slot.k] - 1) begin
        if (pm.packets[0] != pkt) fail(t, $sformatf("port %0d packet order lost at %s", p, pkt.name()));
        void'(pm.packets.pop_front());
        pkt.complete = 1;
        pm.counter[PKT_COUNT]++;
        if (pkt.end_error()) pm.counter[ERROR_COUNT]++;
        return pkt;
      end
      return null;
    endfunction

    function void ready(int t, int p, bit value);
      if (!value) port[p].last_ready_low = t;
    endfunction

    // A returned beat of an issued cell
    function void beat(int t, int p, int position, int c);
      egr_port_model pm;
      egr_cell_slot slot;
      int offset;
      pm = port[p];
      offset = position - pm.slot_base;
      if (offset < 0 || offset >= pm.slots.size()) begin
        fail(t, $sformatf("bench: beat of port %0d position %0d outside the ring", p, position));
        return;
      end
      slot = pm.slots[offset];
      if (slot.arrived[c]) fail(t, $sformatf("bench: beat %0d of port %0d position %0d returned twice", c, p, position));
      slot.arrived[c] = 1;
      pm.outstanding--;
      pm.last_activity = t;
      if (c < slot.pkt.cell_words[slot.k]) begin
        pm.beats_now.push_back(slot.first_word + c);
        pm.beat_cycle[slot.first_word + c] = t;
      end
    endfunction

    // Cycles since the beat of the port's next word was on the return pins, -1 before it returns
    function int next_word_age(int t, int p);
      if (!port[p].beat_cycle.exists(port[p].words_done)) return -1;
      return t - port[p].beat_cycle[port[p].words_done];
    endfunction

    function void drop(int t, int p, int count);
      port[p].counter[DROP_COUNT] += count;
      port[p].last_activity = t;
    endfunction

    // Close a cycle: next-in-order beats, slot frees, counter history
    function void end_cycle(int t);
      for (int p = 0; p < PORTS; p++) begin
        egr_port_model pm;
        int expect_index;
        pm = port[p];
        if (pm.beats_now.size() != 0) begin
          pm.beats_now.sort();
          expect_index = pm.words_done;
          foreach (pm.beats_now[i]) begin
            if (pm.beats_now[i] != expect_index) break;
            pm.latency_start[expect_index] = t;
            expect_index++;
          end
          pm.beats_now.delete();
        end
        while (pm.free_count - pm.slot_base < pm.slots.size() && pm.slots[pm.free_count - pm.slot_base].arrived == 4'hF &&
               pm.slots[pm.free_count - pm.slot_base].first_word +
               pm.slots[pm.free_count - pm.slot_base].pkt.cell_words[pm.slots[pm.free_count - pm.slot_base].k] <=
               pm.words_done + OUTPUT_WORDS)
          pm.free_count++;
        while (pm.slots.size() != 0 && pm.slots[0].arrived == 4'hF &&
               pm.slots[0].first_word + pm.slots[0].pkt.cell_words[pm.slots[0].k] <= pm.words_done) begin
          void'(pm.slots.pop_front());
          pm.slot_base++;
        end
      end
    endfunction

    function void record_history(int t);
      for (int p = 0; p < PORTS; p++)
        for (int kind = 0; kind < 4; kind++) port[p].history[kind][t % HISTORY] = port[p].counter[kind];
    endfunction

    function int unsigned counter_value(int p, int kind);
      int unsigned value;
      value = port[p].counter[kind];
      if (kind == DROP_COUNT || kind == ERROR_COUNT) value = value & 32'hFFFF;
      return value;
    endfunction

    // An AHB counter read is one snapshot taken within the last span cycles
    function bit counter_in_window(int t, int p, int kind, int unsigned value, int span);
      int unsigned wanted;
      for (int i = 0; i <= span && i < HISTORY && i <= t; i++) begin
        wanted = port[p].history[kind][(t - i) % HISTORY];
        if (kind == DROP_COUNT || kind == ERROR_COUNT) wanted = wanted & 32'hFFFF;
        if (wanted == value) return 1;
      end
      return 0;
    endfunction

    function bit port_idle(int p);
      return port[p].idle();
    endfunction

    function bit all_idle();
      for (int p = 0; p < PORTS; p++) if (!port[p].idle()) return 0;
      return 1;
    endfunction

    function string port_state(int p);
      egr_port_model pm;
      pm = port[p];
      return $sformatf("port %0d: %0d packets pending, %0d slots held (head %0d), %0d words sent of %0d, %0d beats outstanding",
                       p, pm.packets.size(), pm.slots.size(), pm.slot_base, pm.words_done, pm.words_total, pm.outstanding);
    endfunction
  endclass

endpackage
