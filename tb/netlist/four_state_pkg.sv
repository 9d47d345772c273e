// ------------------------------------------------------------------
// four_state_pkg.sv  Tally of unknown control outputs
// ------------------------------------------------------------------
package four_state_pkg;

  int    samples        [string];
  int    unknown_count  [string];
  int    first_unknown  [string];
  string first_value    [string];

  // Outputs narrower than 64 bits are padded with known zeros.
  function automatic void check_known(string name, logic [63:0] value, int cycle);
    if (!samples.exists(name)) begin
      samples[name] = 0;
    end
    samples[name]++;
    if (!$isunknown(value)) begin
      return;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = cycle;
      first_value[name]   = $sformatf("%0b", value);
    end
    unknown_count[name]++;
  endfunction

  function automatic int report(string level);
    int total;

    if (samples.num() == 0) begin
      $error("four_state: %s: nothing was checked", level);
      return 1;
    end
    total = 0;
    foreach (samples[name]) begin
      total += samples[name];
    end
    foreach (unknown_count[name]) begin
      $error("four_state: %s: %s unknown in %0d of %0d samples, first in cycle %0d (%s)",
             level, name, unknown_count[name], samples[name], first_unknown[name],
             first_value[name]);
    end
    $display("four_state: %s: %0d control outputs, %0d samples, %0d outputs unknown",
             level, samples.num(), total, unknown_count.num());
    return unknown_count.num();
  endfunction

endpackage
