// Dispersal loop for mutant proofs

// The window queues and dispersal control, wired as in idu, with the original
// dispersal control or its mutated copy. The mutated copy is the module
// idu_dispersal_mutant, which the proof script writes. The proof script defines
// A_ON_M_ENABLE for a revision whose dispersal control has that input (eco1), and
// the input is then free in every cycle like the others.
module dispersal_loop
  import idu_pkg::*;
#(
  parameter bit MUTANT = 1'b0
)
(
  input  logic                              clk,
  input  logic                              reset_window_n,
  input  logic                              reset_dispersal_n,
  input  logic                              scan_en,
  input  logic [THREADS-1:0]                thread_enable,
`ifdef A_ON_M_ENABLE
  input  logic                              a_on_m_enable,
`endif
  input  logic                              r1_valid,
  input  logic [THREAD_W-1:0]               r1_thread,
  input  logic [1:0]                        r1_count,
  input  logic [ENTRY_W-1:0]                r1_entry0,
  input  logic [ENTRY_W-1:0]                r1_entry1,
  input  logic                              update_valid,
  input  logic [THREAD_W-1:0]               update_thread,
  input  logic                              flush_valid,
  input  logic [THREAD_W-1:0]               flush_thread,
  input  logic                              stall,

  output logic [THREADS*3-1:0]              window_count,
  output logic [THREADS*2-1:0]              window_start,
  output logic [THREADS*LANES*CLASS_W-1:0]  window_class,
  output logic [THREADS*LANES-1:0]          window_stop,
  output logic [THREADS*LANES-1:0]          window_taken,
  output logic [THREADS*LANES-1:0]          window_frame_change,
  output logic [THREADS*WINDOW_BUNDLES-1:0] window_exception,
  output logic [WINDOW_BUNDLES*ENTRY_W-1:0] window_data,
  output logic [THREAD_W-1:0]               choice_thread,
  output logic [THREADS-1:0]                advance_valid,
  output logic [THREADS*2-1:0]              advance_count,
  output logic [THREADS*2-1:0]              advance_start,
  output logic [THREADS-1:0]                frame_wait,
  output logic                              bundles_done_valid,
  output logic [THREAD_W-1:0]               bundles_done_thread,
  output logic [1:0]                        bundles_done_count,
  output logic                              split_event,
  output logic                              d1_valid,
  output logic [THREAD_W-1:0]               d1_thread,
  output logic [GROUP_W-1:0]                d1_group,
  output logic                              d1_split,
  output logic [LANES-1:0]                  d1_lane_valid,
  output logic [LANES*PORT_W-1:0]           d1_lane_port,
  output logic [LANES*CLASS_W-1:0]          d1_lane_class,
  output logic [LANES-1:0]                  d1_lane_stop,
  output logic [LANES-1:0]                  d1_lane_taken,
  output logic [LANES-1:0]                  d1_lane_frame_change,
  output logic [LANES-1:0]                  d1_lane_first,
  output logic [LANES-1:0]                  d1_lane_last,
  output logic [LANES*SYLLABLE_W-1:0]       d1_syllables,
  output logic [WINDOW_BUNDLES*SLOT_W-1:0]  d1_slot,
  output logic [WINDOW_BUNDLES*2-1:0]       d1_fault,
  output logic [WINDOW_BUNDLES-1:0]         d1_illegal,
  output logic [WINDOW_BUNDLES-1:0]         d1_parity
);

  idu_window u_window (
    .clk                 (clk),
    .reset_n             (reset_window_n),
    .scan_en             (scan_en),
    .r1_valid            (r1_valid),
    .r1_thread           (r1_thread),
    .r1_count            (r1_count),
    .r1_entry0           (r1_entry0),
    .r1_entry1           (r1_entry1),
    .flush_valid         (flush_valid),
    .flush_thread        (flush_thread),
    .choice_thread       (choice_thread),
    .advance_valid       (advance_valid),
    .advance_count       (advance_count),
    .advance_start       (advance_start),
    .window_count        (window_count),
    .window_start        (window_start),
    .window_class        (window_class),
    .window_stop         (window_stop),
    .window_taken        (window_taken),
    .window_frame_change (window_frame_change),
    .window_exception    (window_exception),
    .window_data         (window_data)
  );

  if (MUTANT) begin : g_dispersal
    idu_dispersal_mutant u_dispersal (.reset_n (reset_dispersal_n), .*);
  end else begin : g_dispersal
    idu_dispersal u_dispersal (.reset_n (reset_dispersal_n), .*);
  end

endmodule
