// Shared state of the cluster testbench

package tb_pkg;

  // own band words, keyed by {epoch, word index}
  logic [63:0] band_words [longint unsigned];
  int unsigned epoch;
  int unsigned words_sent;
  longint unsigned cycle;
  longint unsigned restart_cycle;

  // lane stand-in behaviour
  int stall_percent;

  int errors;

  function automatic longint unsigned word_key(int unsigned ep, int unsigned word);
    return (longint'(ep) << 32) | longint'(word);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // sign and magnitude sample value
  function automatic int sample_value(logic [1:0] code);
    case (code)
      2'b00:   return 1;
      2'b01:   return 3;
      2'b10:   return -1;
      default: return -3;
    endcase
  endfunction

endpackage
