// Shared state of the memory pin checks in the SRAM models.

// verilator lint_off UNUSEDSIGNAL

package hhe_mem_check_pkg;

  // Written by hhe_mem_check_ref in the testbench. The models can't see the
  // testbench's modules, so the reference copies the core clock, the hold of
  // the macro clocks, scan_en and the arming into these variables.
  logic clk_core;
  event core_edge;
  logic hold;
  logic scan_en;
  bit   armed = 1'b0;

  // per port, indexed by the number that add_port gives
  localparam int MAX_PORTS = 64;
  int     port_count = 0;
  string  names [MAX_PORTS];
  longint cycles = 0;
  longint accesses [MAX_PORTS];
  longint writes [MAX_PORTS];
  longint held_requests [MAX_PORTS];

  function automatic int add_port(input string name);
    int id;
    id = port_count;
    if (id < MAX_PORTS) begin
      names[id] = name;
      accesses[id] = 0;
      writes[id] = 0;
      held_requests[id] = 0;
    end
    port_count = port_count + 1;
    return id < MAX_PORTS ? id : MAX_PORTS - 1;
  endfunction

  function automatic int ports();
    return port_count;
  endfunction

  // one line per port: clock rises, writes, and requests that the hold
  // kept from the macro
  function automatic void summary();
    $display("memory pins: %0d ports, %0d core cycles judged", port_count, cycles);
    for (int id = 0; id < port_count && id < MAX_PORTS; id++) begin
      $display("memory pins %s: %0d clock rises, %0d writes, %0d requests held",
               names[id], accesses[id], writes[id], held_requests[id]);
    end
  endfunction

endpackage

// verilator lint_on UNUSEDSIGNAL
