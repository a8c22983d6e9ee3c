// Planted SRAM faults

`timescale 1ns / 1ps

package sram_fault_pkg;

  localparam int MEMORIES = 6;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_ALIAS,
    FAULT_DOUBLE_WRITE,
    FAULT_COUPLING
  } fault_kind_t;

  // The address is the stuck word, the misdecoded address, the address that writes two words or
  // the aggressor. The other word is the one reached instead, the second word written or the victim.
  typedef struct {
    fault_kind_t kind;
    int memory;
    int address;
    int other;
    int bit_index;
    int other_bit;
    bit value;
  } fault_t;

  // Set by the bench, and counted by the models
  fault_t fault;
  int registered [MEMORIES];
  string memory_path [MEMORIES];
  int accesses [MEMORIES];
  int wrong_reads [MEMORIES];
  int first_wrong_access [MEMORIES];
  int wrong_elements [MEMORIES];

  // Memory index from the macro's instance name, with the roles that the floorplan uses, in the
  // order of the fail flags of STATUS
  function automatic int memory_index(string path);
    string roles [MEMORIES];
    roles = '{"align_a", "align_b", "align_c", "lane_a", "lane_b", "lane_c"};
    for (int memory = 0; memory < MEMORIES; memory++)
      for (int start = 0; start + roles[memory].len() <= path.len(); start++)
        if (path.substr(start, start + roles[memory].len() - 1) == roles[memory])
          return memory;
    return -1;
  endfunction

  function automatic string memory_name(int memory);
    case (memory)
      0: return "align A";
      1: return "align B";
      2: return "align C";
      3: return "table A";
      4: return "table B";
      default: return "table C";
    endcase
  endfunction

  // Plant a fault and clear the counts, while the memories are idle before a test
  function automatic void plant(fault_t planted);
    fault = planted;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      accesses[memory] = 0;
      wrong_reads[memory] = 0;
      first_wrong_access[memory] = -1;
      wrong_elements[memory] = 0;
    end
  endfunction

  // March C- element of the access numbered from the start of the test, for a memory of `words`
  // words: 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  function automatic int march_element(int access, int words);
    if (access < words)
      return 0;
    if (access >= 9 * words)
      return 5;
    return 1 + (access - words) / (2 * words);
  endfunction

  function automatic string fault_text(fault_t planted);
    case (planted.kind)
      FAULT_STUCK:
        return $sformatf("bit %0d of word 0x%03h stuck at %0b", planted.bit_index, planted.address,
                         planted.value);
      FAULT_ALIAS:
        return $sformatf("address 0x%03h decoded as word 0x%03h", planted.address, planted.other);
      FAULT_DOUBLE_WRITE:
        return $sformatf("a write to 0x%03h also writes word 0x%03h", planted.address, planted.other);
      FAULT_COUPLING:
        return $sformatf("bit %0d of word 0x%03h falling sets bit %0d of word 0x%03h",
                         planted.bit_index, planted.address, planted.other_bit, planted.other);
      default:
        return "no fault";
    endcase
  endfunction

endpackage
