// Shared run log of the top-level testbench and its models
`timescale 1ns / 1fs
package tb_log;

  int fd = 0;
  int errors = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void line(input string text);
    if (fd != 0) $fdisplay(fd, "%s", text);
  endfunction

  function automatic void error(input string text);
    errors++;
    $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
    if (fd != 0) $fdisplay(fd, "error %0d %s", now_ps(), text);
  endfunction

  function automatic void event_line(input string text);
    if (fd != 0) $fdisplay(fd, "event %0d %s", now_ps(), text);
  endfunction

endpackage
