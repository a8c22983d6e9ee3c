// Trigger concentrator reference model

package tcc_model_pkg;

  import tcc_pkg::NUM_GROUPS;

  // output word and identity
  localparam logic [31:0] IDLE_WORD = 32'h001F_C07F;
  localparam logic [23:0] ID_CODE = 24'h7CC200;
  localparam logic [6:0] NO_LOCATION = 7'd127;

  // register map
  localparam logic [10:0] ADDR_CONTROL = 11'h600;
  localparam logic [10:0] ADDR_PORT_RESET = 11'h601;
  localparam logic [10:0] ADDR_DELAY_A = 11'h602;
  localparam logic [10:0] ADDR_DELAY_B = 11'h603;
  localparam logic [10:0] ADDR_DELAY_C = 11'h604;
  localparam logic [10:0] ADDR_OUT_SHIFT = 11'h605;
  localparam logic [10:0] ADDR_STATUS = 11'h606;
  localparam logic [10:0] ADDR_ID = 11'h607;
  localparam logic [10:0] ADDR_BIST_ADDR = 11'h608;
  localparam logic [10:0] ADDR_ALIGNED_TAGS = 11'h60E;
  localparam logic [10:0] ADDR_PARITY_ERRORS = 11'h610;
  localparam logic [10:0] ADDR_UNDERRUNS = 11'h613;
  localparam logic [10:0] ADDR_OVERRUNS = 11'h616;
  localparam logic [10:0] ADDR_TAG_MISMATCHES = 11'h619;
  localparam logic [10:0] ADDR_GROUP_THRESHOLD = 11'h61A;

  // CONTROL and STATUS fields
  localparam int CONTROL_RUN = 0;
  localparam int CONTROL_BIST_START = 8;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_BIST_MODE = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int STATUS_STARTED = 10;
  localparam int STATUS_LOST_CROSSING = 13;

  // reply reason codes
  localparam logic [31:0] REASON_REFUSED = 32'd1;
  localparam logic [31:0] REASON_PARITY = 32'd2;

  localparam int FRAME_BITS = 53;
  localparam int COUNTER_MAX = 16'hFFFF;

  // Float code of a value, saturating at 127
  function automatic logic [6:0] float_encode(longint unsigned value);
    int n;
    int e;
    if (value < 8)
      return 7'(value);
    n = 0;
    while ((value >> (n + 1)) != 0)
      n++;
    e = n - 2;
    if (e > 15)
      return 7'd127;
    return 7'((e << 3) | ((value >> (n - 3)) & 7));
  endfunction

  // Value of a float code
  function automatic int unsigned float_decode(logic [6:0] code);
    if (code[6:3] == 0)
      return int'(code[2:0]);
    return (8 + int'(code[2:0])) << (int'(code[6:3]) - 1);
  endfunction

  // Port word with both parity bits good
  function automatic logic [25:0] port_word(logic [6:0] code0, logic [6:0] code1, logic [6:0] code2,
                                            logic [2:0] tag);
    logic [25:0] word;
    word = {code0, code1, code2, tag, 2'b00};
    word[1] = ^word[25:13];
    word[0] = ^word[12:2];
    return word;
  endfunction

  function automatic bit port_parity_ok(logic [25:0] word);
    return ((^word[25:13] ^ word[1]) == 1'b0) && ((^word[12:2] ^ word[0]) == 1'b0);
  endfunction

  function automatic logic [6:0] port_code(logic [25:0] word, int cell_index);
    case (cell_index)
      0: return word[25:19];
      1: return word[18:12];
      default: return word[11:5];
    endcase
  endfunction

  function automatic logic [2:0] port_tag(logic [25:0] word);
    return word[4:2];
  endfunction

  // Table address of a cell and code
  function automatic int table_address(int cell_index, logic [6:0] code);
    return 128 * cell_index + int'(code);
  endfunction

  // Aligned word of one port in one crossing
  typedef enum int {ALIGNED_ABSENT, ALIGNED_PRESENT, ALIGNED_SLIP, ALIGNED_PARITY} aligned_kind_t;

  typedef struct {
    aligned_kind_t kind;
    logic [25:0] word;
  } aligned_word_t;

  // Aligned word from a popped word: bad parity gives the parity flag
  function automatic aligned_word_t aligned_from_pop(logic [25:0] word);
    aligned_word_t aligned;
    aligned.word = word;
    aligned.kind = port_parity_ok(word) ? ALIGNED_PRESENT : ALIGNED_PARITY;
    return aligned;
  endfunction

  function automatic aligned_word_t aligned_absent();
    aligned_word_t aligned;
    aligned.kind = ALIGNED_ABSENT;
    aligned.word = '0;
    return aligned;
  endfunction

  function automatic aligned_word_t aligned_slip();
    aligned_word_t aligned;
    aligned.kind = ALIGNED_SLIP;
    aligned.word = '0;
    return aligned;
  endfunction

  // Three lookup tables with a written flag per word
  class table_set;
    logic [31:0] entry [3][512];
    bit written [3][512];

    function new();
      clear_written();
    endfunction

    function void clear_written();
      for (int port = 0; port < 3; port++)
        for (int address = 0; address < 512; address++) begin
          written[port][address] = 0;
          entry[port][address] = '0;
        end
    endfunction

    // Contents after a memory BIST
    function void set_all_zero();
      for (int port = 0; port < 3; port++)
        for (int address = 0; address < 512; address++) begin
          written[port][address] = 1;
          entry[port][address] = '0;
        end
    endfunction

    function void write(int port, int address, logic [31:0] data);
      entry[port][address] = data;
      written[port][address] = 1;
    endfunction
  endclass

  // Group sums and largest cells of one crossing
  typedef struct {
    bit present [16];
    longint unsigned sum [16];
    int largest_position [16];
    longint unsigned largest_energy [16];
  } group_result_t;

  function automatic group_result_t group_sums(aligned_word_t aligned [3], table_set tables,
                                               output bit unknown_entry);
    group_result_t result;
    unknown_entry = 0;
    for (int group = 0; group < 16; group++) begin
      result.present[group] = 0;
      result.sum[group] = 0;
      result.largest_position[group] = 0;
      result.largest_energy[group] = 0;
    end
    for (int port = 0; port < 3; port++) begin
      if (aligned[port].kind != ALIGNED_PRESENT)
        continue;
      for (int cell_index = 0; cell_index < 3; cell_index++) begin
        int address;
        int position;
        logic [31:0] entry;
        longint unsigned energy;
        int group;
        address = table_address(cell_index, port_code(aligned[port].word, cell_index));
        if (!tables.written[port][address])
          unknown_entry = 1;
        entry = tables.entry[port][address];
        energy = longint'(entry[18:0]);
        group = int'(entry[22:19]);
        position = 3 * port + cell_index;
        if (group >= NUM_GROUPS)
          continue;
        if (!result.present[group] || energy > result.largest_energy[group]) begin
          result.largest_energy[group] = energy;
          result.largest_position[group] = position;
        end
        result.present[group] = 1;
        result.sum[group] += energy;
      end
    end
    return result;
  endfunction

  // Largest and second largest qualifying groups, -1 where there is none
  // A group qualifies when it is present and its sum is at least the threshold.
  function automatic void top_two(group_result_t groups, longint unsigned threshold, output int first,
                                  output int second);
    first = -1;
    second = -1;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      if (!groups.present[group] || groups.sum[group] < threshold)
        continue;
      if (first < 0 || groups.sum[group] > groups.sum[first]) begin
        second = first;
        first = group;
      end else if (second < 0 || groups.sum[group] > groups.sum[second]) begin
        second = group;
      end
    end
  endfunction

  function automatic logic [13:0] result_field(group_result_t groups, int group, int out_shift);
    logic [6:0] code;
    logic [6:0] location;
    if (group < 0)
      return {7'd0, NO_LOCATION};
    code = float_encode(groups.sum[group] >> out_shift);
    location = 7'(9 * group + groups.largest_position[group]);
    return {code, location};
  endfunction

  // Error bit: a flag in any aligned word, or present words whose tags differ
  function automatic bit crossing_tag_mismatch(aligned_word_t aligned [3]);
    bit seen;
    logic [2:0] tag;
    seen = 0;
    tag = '0;
    for (int port = 0; port < 3; port++) begin
      if (aligned[port].kind != ALIGNED_PRESENT)
        continue;
      if (seen && port_tag(aligned[port].word) != tag)
        return 1;
      seen = 1;
      tag = port_tag(aligned[port].word);
    end
    return 0;
  endfunction

  function automatic bit crossing_error(aligned_word_t aligned [3]);
    for (int port = 0; port < 3; port++)
      if (aligned[port].kind == ALIGNED_SLIP || aligned[port].kind == ALIGNED_PARITY)
        return 1;
    return crossing_tag_mismatch(aligned);
  endfunction

  // Output word of an aligned crossing
  function automatic logic [31:0] crossing_word(aligned_word_t aligned [3], table_set tables,
                                                int out_shift, output bit unknown_entry,
                                                input longint unsigned threshold = 0);
    group_result_t groups;
    int first;
    int second;
    logic [2:0] tag;
    groups = group_sums(aligned, tables, unknown_entry);
    top_two(groups, threshold, first, second);
    tag = (aligned[0].kind == ALIGNED_PRESENT) ? port_tag(aligned[0].word) : 3'd0;
    return {tag, crossing_error(aligned), result_field(groups, first, out_shift),
            result_field(groups, second, out_shift)};
  endfunction

  // Register ring frame, bit 52 sent first
  typedef logic [52:0] ring_frame_t;

  typedef struct {
    bit start;
    bit reply;
    bit write;
    bit status;
    logic [3:0] hop;
    logic [10:0] address;
    logic [31:0] data;
    bit parity;
    bit stop;
  } ring_fields_t;

  function automatic ring_fields_t ring_parse(ring_frame_t frame);
    ring_fields_t fields;
    fields.start = frame[52];
    fields.reply = frame[51];
    fields.write = frame[50];
    fields.status = frame[49];
    fields.hop = frame[48:45];
    fields.address = frame[44:34];
    fields.data = frame[33:2];
    fields.parity = frame[1];
    fields.stop = frame[0];
    return fields;
  endfunction

  function automatic bit ring_parity(ring_frame_t frame);
    return ^frame[51:2];
  endfunction

  function automatic bit ring_parity_ok(ring_frame_t frame);
    return ring_parity(frame) == frame[1];
  endfunction

  function automatic ring_frame_t ring_frame(bit reply, bit write, bit status, logic [3:0] hop,
                                             logic [10:0] address, logic [31:0] data);
    ring_frame_t frame;
    frame = {1'b1, reply, write, status, hop, address, data, 1'b0, 1'b1};
    frame[1] = ring_parity(frame);
    return frame;
  endfunction

  function automatic ring_frame_t ring_request(bit write, logic [3:0] hop, logic [10:0] address,
                                               logic [31:0] data);
    return ring_frame(1'b0, write, 1'b0, hop, address, data);
  endfunction

  // Reply keeps the write flag and address, with hop 0 and fresh parity
  function automatic ring_frame_t ring_reply(ring_frame_t request, bit status, logic [31:0] data);
    return ring_frame(1'b1, request[50], status, 4'd0, request[44:34], data);
  endfunction

  // Forwarded request: hop less one, parity inverted only where the hop's parity changes
  function automatic ring_frame_t ring_forward(ring_frame_t frame);
    ring_frame_t forwarded;
    logic [3:0] hop;
    hop = frame[48:45];
    forwarded = frame;
    forwarded[48:45] = hop - 4'd1;
    forwarded[1] = frame[1] ^ (^hop) ^ (^(hop - 4'd1));
    return forwarded;
  endfunction

  typedef enum int {RING_DROP, RING_PASS, RING_BAD_PARITY, RING_EXECUTE} ring_action_t;

  // What a chip does with a frame that it received whole
  function automatic ring_action_t ring_action(ring_frame_t frame);
    if (!frame[0])
      return RING_DROP;
    if (frame[51] || frame[48:45] != 0)
      return RING_PASS;
    if (!ring_parity_ok(frame))
      return RING_BAD_PARITY;
    return RING_EXECUTE;
  endfunction

  // Frame a chip sends for a frame that it passes on
  function automatic ring_frame_t ring_pass(ring_frame_t frame);
    if (frame[51])
      return frame;
    return ring_forward(frame);
  endfunction

  function automatic string ring_string(ring_frame_t frame);
    ring_fields_t fields;
    fields = ring_parse(frame);
    return $sformatf("%s%s%s hop %0d addr 0x%03h data 0x%08h par %0b stop %0b",
                     fields.reply ? "reply" : "request", fields.write ? " write" : " read",
                     fields.status ? " status 1" : "", fields.hop, fields.address, fields.data,
                     fields.parity, fields.stop);
  endfunction

  // Field mask of each read-write register, 0 for others
  function automatic logic [31:0] register_rw_mask(logic [10:0] address);
    case (address)
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_PORT_RESET: return 32'h0000_0007;
      ADDR_DELAY_A, ADDR_DELAY_B, ADDR_DELAY_C: return 32'h0000_00FF;
      ADDR_OUT_SHIFT: return 32'h0000_0007;
      ADDR_GROUP_THRESHOLD: return 32'h007F_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit register_is_counter(logic [10:0] address);
    return address >= ADDR_PARITY_ERRORS && address <= ADDR_TAG_MISMATCHES;
  endfunction

  // Addresses that hold something: the others read 0 and ignore writes
  function automatic bit register_is_defined(logic [10:0] address);
    return (address >= ADDR_CONTROL && address <= 11'h60E) || register_is_counter(address) ||
           address == ADDR_GROUP_THRESHOLD;
  endfunction

  // Refusal rules of table access and CONTROL writes
  function automatic bit table_access_refused(bit run, bit bist_busy);
    return run || bist_busy;
  endfunction

  function automatic bit control_write_refused(logic [31:0] data, bit run, bit bist_mode,
                                               bit bist_busy);
    if (data[CONTROL_BIST_START] && (run || !bist_mode || bist_busy))
      return 1;
    if (data[CONTROL_RUN] && bist_busy)
      return 1;
    return 0;
  endfunction

  function automatic bit register_is_overrun_counter(logic [10:0] address);
    return address >= ADDR_OVERRUNS && address <= ADDR_OVERRUNS + 11'd2;
  endfunction

  // Next lost-crossing flag: an overrun sets it and wins over the clear by an OVERRUNS write
  function automatic bit lost_crossing_next(bit flag, logic [2:0] overrun, bit overrun_write);
    return |overrun || (flag && !overrun_write);
  endfunction

  function automatic logic [15:0] counter_add(logic [15:0] count, int events);
    longint total;
    total = longint'(count) + events;
    return (total > COUNTER_MAX) ? 16'hFFFF : 16'(total);
  endfunction

  // Overrun counter and flag after one overrun `offset` cycles after a write that clears that
  // counter, with no other overrun; a negative offset is an overrun before the write
  function automatic void overrun_write_outcome(int offset, output logic [15:0] count, output bit flag);
    count = (offset > 0) ? counter_add(16'd0, 1) : 16'd0;
    flag = (offset < 0) ? lost_crossing_next(1'b1, 3'b000, 1'b1) : lost_crossing_next(1'b0, 3'b001, offset == 0);
  endfunction

  // Register file and tables of a chip seen through the ring
  class register_model;
    logic [31:0] control;
    logic [31:0] port_reset;
    logic [31:0] delay [3];
    logic [31:0] out_shift;
    logic [31:0] group_threshold;
    logic [15:0] counter [10];
    logic [31:0] memory [1536];
    bit bist_mode;
    bit bist_busy;
    bit lost_crossing;

    function new();
      reset();
      for (int address = 0; address < 1536; address++)
        memory[address] = '0;
    endfunction

    function void reset();
      control = 0;
      port_reset = 0;
      delay = '{0, 0, 0};
      out_shift = 0;
      group_threshold = 0;
      for (int index = 0; index < 10; index++)
        counter[index] = 0;
      bist_busy = 0;
      lost_crossing = 0;
    endfunction

    function logic [31:0] read_register(logic [10:0] address);
      case (address)
        ADDR_CONTROL: return control;
        ADDR_PORT_RESET: return port_reset;
        ADDR_DELAY_A: return delay[0];
        ADDR_DELAY_B: return delay[1];
        ADDR_DELAY_C: return delay[2];
        ADDR_OUT_SHIFT: return out_shift;
        ADDR_GROUP_THRESHOLD: return group_threshold;
        ADDR_STATUS: return {18'd0, lost_crossing, 11'd0, bist_mode, control[CONTROL_RUN]};
        ADDR_ID: return {ID_CODE, 8'(NUM_GROUPS)};
        default:
          if (register_is_counter(address))
            return {16'd0, counter[address - ADDR_PARITY_ERRORS]};
          else
            return 0;
      endcase
    endfunction

    // Execute a request with good parity at hop 0 and return its reply
    function ring_frame_t execute(ring_frame_t request);
      ring_fields_t fields;
      logic [31:0] masked;
      fields = ring_parse(request);
      masked = fields.data & register_rw_mask(fields.address);
      if (fields.address < 11'h600) begin
        if (table_access_refused(control[CONTROL_RUN], bist_busy))
          return ring_reply(request, 1'b1, REASON_REFUSED);
        if (!fields.write)
          return ring_reply(request, 1'b0, memory[fields.address]);
        memory[fields.address] = fields.data;
        return ring_reply(request, 1'b0, fields.data);
      end
      if (!fields.write)
        return ring_reply(request, 1'b0, read_register(fields.address));
      case (fields.address)
        ADDR_CONTROL: begin
          if (control_write_refused(fields.data, control[CONTROL_RUN], bist_mode, bist_busy))
            return ring_reply(request, 1'b1, REASON_REFUSED);
          control = masked;
        end
        ADDR_PORT_RESET: port_reset = masked;
        ADDR_DELAY_A: delay[0] = masked;
        ADDR_DELAY_B: delay[1] = masked;
        ADDR_DELAY_C: delay[2] = masked;
        ADDR_OUT_SHIFT: out_shift = masked;
        ADDR_GROUP_THRESHOLD: group_threshold = masked;
        default:
          if (register_is_counter(fields.address)) begin
            counter[fields.address - ADDR_PARITY_ERRORS] = 0;
            if (register_is_overrun_counter(fields.address))
              lost_crossing = lost_crossing_next(lost_crossing, 3'b000, 1'b1);
          end
      endcase
      return ring_reply(request, 1'b0, fields.data);
    endfunction
  endclass

endpackage
