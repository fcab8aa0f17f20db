// Acamar-DLS shared constants
package dls_pkg;

  // Queue sizing
  // Set so that the partition starts placement at 56% utilization in the frozen outline (runs/).
  localparam int EVENT_QUEUE_DEPTH = 15;

  // Partition event bus
  localparam int LANE_COUNT = 2;
  localparam int NEURON_WIDTH = 7;
  localparam int SLOT_WIDTH = 4;
  localparam int WEIGHT_WIDTH = 16;
  localparam int EVENT_WIDTH = NEURON_WIDTH + SLOT_WIDTH + WEIGHT_WIDTH;

  // Banks and accumulators
  localparam int BANK_COUNT = 4;
  localparam int WORD_INDEX_WIDTH = 4;
  localparam int BANK_ADDRESS_WIDTH = SLOT_WIDTH + WORD_INDEX_WIDTH;
  localparam int ACCUMULATOR_WIDTH = 16;
  localparam int BANK_DATA_WIDTH = 2 * ACCUMULATOR_WIDTH;
  localparam int DRAIN_DATA_WIDTH = BANK_COUNT * BANK_DATA_WIDTH;

  // Macros
  localparam int SRAM_ADDRESS_WIDTH = 8;

  // Synapse memory depth
`ifdef ACAMAR_DLS_2K
  localparam int SYNAPSE_ADDRESS_WIDTH = 9;
`else
  localparam int SYNAPSE_ADDRESS_WIDTH = 8;
`endif

  // Bank queue entry
  typedef struct packed {
    logic                          marker;
    logic [BANK_ADDRESS_WIDTH-1:0] address;
    logic                          half;
    logic [WEIGHT_WIDTH-1:0]       weight;
  } bank_entry_t;

endpackage
