// counts the cycles in which each output was unknown, by port name
module xcheck_log;

  timeunit 1ns;
  timeprecision 1ps;

  int    control_cycles[string];
  int    data_cycles[string];
  int    first_cycle[string];
  int    cycle = 0;
  string level = "";

  function automatic void control(string name, logic value);
    if (!control_cycles.exists(name)) begin
      control_cycles[name] = 0;
    end
    if ($isunknown(value)) begin
      if (control_cycles[name] == 0) begin
        first_cycle[name] = cycle;
        $display("%s: %s unknown (%b) at cycle %0d after reset", level, name, value, cycle);
      end
      control_cycles[name]++;
    end
  endfunction

  function automatic void data(string name, logic [127:0] value);
    if (!data_cycles.exists(name)) begin
      data_cycles[name] = 0;
    end
    if ($isunknown(value)) begin
      if (data_cycles[name] == 0) begin
        first_cycle[name] = cycle;
      end
      data_cycles[name]++;
    end
  endfunction

  function automatic void next_cycle();
    cycle++;
  endfunction

  // unknown data are listed without failing; the count of unknown controls is returned
  function automatic int report();
    int failed = 0;
    foreach (control_cycles[name]) begin
      if (control_cycles[name] != 0) begin
        failed++;
        $display("%s: FAIL control %s unknown in %0d of %0d cycles from cycle %0d", level, name,
                 control_cycles[name], cycle, first_cycle[name]);
      end
    end
    foreach (data_cycles[name]) begin
      if (data_cycles[name] != 0) begin
        $display("%s: note data %s unknown in %0d of %0d cycles from cycle %0d", level, name,
                 data_cycles[name], cycle, first_cycle[name]);
      end
    end
    $display("%s: %0d control outputs known in all %0d cycles after reset, %0d not; %0d data outputs checked",
             level, control_cycles.num() - failed, cycle, failed, data_cycles.num());
    return failed;
  endfunction

endmodule
