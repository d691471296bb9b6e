`timescale 1ns/1ps

// Chosen synchronizer bits that resolve one or two receiving edges late, from the plusargs
// +late and +late2, and the delay of every synchronizer input, from +sync_delay.
package late_bits;

  // +late=INSTANCE:BIT[:BIT...][,INSTANCE:BIT...] names bits of every ace_sync whose
  // instance path contains INSTANCE. +late2 names bits two edges late in the same form.
  string entries[$];
  string names[$];
  int edges[$];
  int matched[$];
  real input_delay = 0.0;
  int errors = 0;
  bit parsed = 1'b0;

  function automatic void report(string message);
    $error("%s", message);
    errors++;
  endfunction

  // Entries of one plusarg, split at the commas
  function automatic void split(string name, int late_edges, string text);
    int start;
    start = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text.getc(position) == ",") begin
        if (position > start) begin
          entries.push_back(text.substr(start, position - 1));
          names.push_back(name);
          edges.push_back(late_edges);
          matched.push_back(0);
        end
        start = position + 1;
      end
    end
  endfunction

  function automatic void parse();
    string text;
    if (parsed)
      return;
    parsed = 1'b1;
    if ($value$plusargs("late=%s", text))
      split("late", 1, text);
    if ($value$plusargs("late2=%s", text))
      split("late2", 2, text);
    if ($value$plusargs("sync_delay=%f", input_delay)) begin
      if (input_delay < 0.0)
        report($sformatf("sync_delay: %0.3f ns is negative", input_delay));
      else
        $display("INFO synchronizer inputs delayed by %0.3f ns", input_delay);
    end
  endfunction

  function automatic bit contains(string text, string part);
    for (int position = 0; position + part.len() <= text.len(); position++)
      if (text.substr(position, position + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Fields of one entry, split at the colons
  function automatic void fields(string entry, output string parts[$]);
    int start;
    parts.delete();
    start = 0;
    for (int position = 0; position <= entry.len(); position++) begin
      if (position == entry.len() || entry.getc(position) == ":") begin
        parts.push_back(entry.substr(start, position - 1));
        start = position + 1;
      end
    end
  endfunction

  // Mask of the bits of one instance that resolve late_edges edges late. A bit outside its
  // width is an error.
  function automatic longint unsigned mask(string path, int width, int late_edges = 1);
    string parts[$];
    longint unsigned result;
    int index;
    parse();
    result = 0;
    foreach (entries[entry]) begin
      if (edges[entry] != late_edges)
        continue;
      fields(entries[entry], parts);
      if (parts.size() < 2 || parts[0].len() == 0) begin
        report($sformatf("%s: entry '%s' is not INSTANCE:BIT", names[entry], entries[entry]));
        continue;
      end
      if (!contains(path, parts[0]))
        continue;
      for (int part = 1; part < parts.size(); part++) begin
        index = parts[part].atoi();
        if (parts[part].len() == 0 || index < 0 || index >= width || index >= 64) begin
          report($sformatf("%s: bit '%s' of entry '%s' does not exist in %s", names[entry], parts[part], entries[entry],
                           path));
          continue;
        end
        result[index] = 1'b1;
      end
      matched[entry]++;
    end
    if (result != 0)
      $display("INFO %s bits %0h of %s", late_edges == 1 ? "late" : "late2", result, path);
    return result;
  endfunction

  // Transport delay of every synchronizer input in ns
  function automatic real delay();
    parse();
    return input_delay;
  endfunction

  // Called by the bench once every synchronizer has asked for its mask. Counts the entries
  // that match no synchronizer and every error reported before.
  function automatic int unmatched();
    parse();
    foreach (entries[entry])
      if (matched[entry] == 0)
        report($sformatf("%s: entry '%s' matches no synchronizer", names[entry], entries[entry]));
    return errors;
  endfunction

endpackage
