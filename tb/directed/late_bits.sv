`timescale 1ns/1ps

// Chosen synchronizer bits that resolve one receiving edge late, from the plusarg +late.
package late_bits;

  // +late=INSTANCE:BIT[:BIT...][,INSTANCE:BIT...] names bits of every ace_sync whose
  // instance path contains INSTANCE
  string entries[$];
  int matched[string];
  bit parsed = 1'b0;

  function automatic void parse();
    string text;
    int start;
    if (parsed)
      return;
    parsed = 1'b1;
    if (!$value$plusargs("late=%s", text))
      return;
    start = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text.getc(position) == ",") begin
        if (position > start) begin
          entries.push_back(text.substr(start, position - 1));
          matched[text.substr(start, position - 1)] = 0;
        end
        start = position + 1;
      end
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

  // Mask of the late bits of one instance. A bit outside its width is an error.
  function automatic longint unsigned mask(string path, int width);
    string parts[$];
    longint unsigned result;
    int index;
    parse();
    result = 0;
    foreach (entries[entry]) begin
      fields(entries[entry], parts);
      if (parts.size() < 2 || parts[0].len() == 0) begin
        $error("late: entry '%s' is not INSTANCE:BIT", entries[entry]);
        continue;
      end
      if (!contains(path, parts[0]))
        continue;
      for (int part = 1; part < parts.size(); part++) begin
        index = parts[part].atoi();
        if (parts[part].len() == 0 || index < 0 || index >= width || index >= 64) begin
          $error("late: bit '%s' of entry '%s' does not exist in %s", parts[part], entries[entry], path);
          continue;
        end
        result[index] = 1'b1;
      end
      matched[entries[entry]]++;
    end
    if (result != 0)
      $display("INFO late bits %0h of %s", result, path);
    return result;
  endfunction

  // Called by the bench once every synchronizer has asked for its mask
  function automatic int unmatched();
    parse();
    unmatched = 0;
    foreach (entries[entry]) begin
      if (matched[entries[entry]] == 0) begin
        $error("late: entry '%s' matches no synchronizer", entries[entry]);
        unmatched++;
      end
    end
  endfunction

endpackage
