// Shared constants of the fusion engine.
package vnf_pkg;

  // LANE AND UNIT LATENCIES (cycles from evaluate or load to result)
  localparam int LANE_LATENCY = 13;
  localparam int FUSION_LATENCY = 14;

  // OUTPUT FIFO
  localparam int OUTPUT_FIFO_DEPTH = 32;

  // CONFIGURATION
  localparam int TAIL_CYCLES = 100;

endpackage
