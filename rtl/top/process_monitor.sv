// =====================================================================
// process_monitor.sv   process monitor black box, ports only
// =====================================================================

// The monitor is a hard macro with its own views, so its pins are left
// unconnected here.
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module process_monitor (
  input  logic        gate,
  input  logic        enable,
  output logic [15:0] count,
  output logic        done
);
endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
