package ccl_macro_probe;

  // the macro models report every edge of their gated clocks on which an enable is high
  longint unsigned accesses;
  realtime         last_access;
  string           last_macro;

  function automatic void note_access(string macro_name);
    accesses++;
    last_access = $realtime;
    last_macro = macro_name;
  endfunction

endpackage
