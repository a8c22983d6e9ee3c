// Crossing register beside the group trees

module crossbar
  import tcc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic [1:0]                                    phase,
  input  logic                                          scan_en,
  input  logic                                          run_active,
  input  logic [2:0][TAG_BITS-1:0]                      aligned_tag,
  input  logic [2:0]                                    aligned_present,
  input  logic [2:0]                                    aligned_flagged,
  input  logic [CELLS-1:0][ENERGY_BITS+GROUP_BITS-1:0]  lane_cells,
  output logic [CELLS-1:0][ENERGY_BITS-1:0]             energy,
  output logic [CELLS-1:0][GROUP_BITS-1:0]              group,
  output logic [CELLS-1:0]                              cell_present,
  output logic [TAG_BITS-1:0]                           crossing_tag,
  output logic                                          crossing_error,
  output logic                                          tag_mismatch
);

  logic                 run_before;
  logic                 live;
  logic                 mismatch;
  logic [2:0]           frame_present;
  logic [TAG_BITS-1:0]  frame_tag;
  logic                 frame_error;
  logic                 frame_clk;
  logic                 cell_clk;
  logic [2:0][1:0][ENERGY_BITS+GROUP_BITS-1:0] held_cells;

  // Both the alignment read and the three lane reads must have run, so the
  // crossing lives only if run was active in this frame and the one before.
  assign live = run_active && run_before;

  // compare the tags of present words
  assign mismatch = (aligned_present[0] && aligned_present[1] && aligned_tag[0] != aligned_tag[1])
                 || (aligned_present[0] && aligned_present[2] && aligned_tag[0] != aligned_tag[2])
                 || (aligned_present[1] && aligned_present[2] && aligned_tag[1] != aligned_tag[2]);

  // count tag mismatches
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_mismatch <= 1'b0;
    end else begin
      tag_mismatch <= phase == 2'd2 && run_before && mismatch;
    end
  end

  // take the crossing flags in phase 2
  clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (phase == 2'd2),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_before <= 1'b0;
      frame_present <= '0;
      frame_tag <= '0;
      frame_error <= 1'b0;
    end else begin
      run_before <= run_active;
      frame_present <= aligned_present & {3{live}};
      frame_tag <= aligned_tag[0] & {TAG_BITS{live}};
      frame_error <= live && (|aligned_flagged || mismatch);
    end
  end

  // register the nine cells in phase 0
  // Cells 2, 5 and 8 are read last, and each lane registers its own beside
  // its SRAM in this phase, so those pass straight through. The presence of
  // each port is kept once for each of its cells to share out the fan-out
  // into the trees.
  clock_gate u_cell_gate (
    .clk        (clk),
    .enable     (phase == 2'd0),
    .test_enable(scan_en),
    .gated_clk  (cell_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_cells <= '0;
      cell_present <= '0;
      crossing_tag <= '0;
      crossing_error <= 1'b0;
    end else begin
      for (int position = 0; position < CELLS; position++) begin
        if (position % 3 != 2) begin
          held_cells[position / 3][position % 3] <= lane_cells[position];
        end
        cell_present[position] <= frame_present[position / 3];
      end
      crossing_tag <= frame_tag;
      crossing_error <= frame_error;
    end
  end

  always_comb begin
    for (int position = 0; position < CELLS; position++) begin
      if (position % 3 == 2) begin
        energy[position] = lane_cells[position][ENERGY_BITS-1:0];
        group[position] = lane_cells[position][ENERGY_BITS+GROUP_BITS-1:ENERGY_BITS];
      end else begin
        energy[position] = held_cells[position / 3][position % 3][ENERGY_BITS-1:0];
        group[position] = held_cells[position / 3][position % 3][ENERGY_BITS+GROUP_BITS-1:ENERGY_BITS];
      end
    end
  end

endmodule
