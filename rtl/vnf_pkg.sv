// Shared constants of the fusion engine.
package vnf_pkg;

  // LANE AND UNIT LATENCIES (cycles from evaluate or load to result)
  localparam int LANE_LATENCY = 12;
  localparam int FUSION_LATENCY = 17;

  // OUTPUT FIFO
  // The FIFO covers the beats in flight at full rate: about 85 cycles of pipeline over the slot, plus margin.
  function automatic int output_fifo_depth(int lanes);
    return (lanes == 2) ? 32 : 64;
  endfunction

  // CONFIGURATION
  localparam int TAIL_CYCLES = 100;

endpackage
