// Fault hooks of the bank model (tb/sram_256x64.sv), set by the testbench
package bank_fault;

  typedef enum int {
    FAULT_NONE,
    FAULT_OUTPUT_STUCK,
    FAULT_CELL_FLIP
  } fault_kind_t;

  // Bank under fault, numbered as in MBIST_STATUS (2 x beam + half)
  int          target = -1;
  fault_kind_t kind = FAULT_NONE;

  // Output stuck: one A_DOUT bit holds its value on every read
  int          bit_index = 0;
  bit          stuck_value = 1'b0;

  // Cell flip: the model inverts one cell once, on its next clock edge
  // after flip_pending is set, and clears flip_pending
  int          flip_address = 0;
  bit          flip_pending = 1'b0;

  // Evidence that the target bank's model took the fault
  int          faulty_reads = 0;
  int          flips_done = 0;

endpackage
