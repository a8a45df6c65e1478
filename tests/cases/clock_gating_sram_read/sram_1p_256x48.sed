# the read enable of engine 0's microcode SRAM held at 1, a stuck-at-1 fault on the A_REN pin of that
# macro, which is found by its instance path
/^  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (/i\
  logic chosen;\
\
  initial begin\
    string path;\
    path = $sformatf("%m");\
    chosen = 1'b0;\
    for (int i = 0; i + 14 <= path.len(); i++)\
      if (path.substr(i, i + 13) == "gen_engine[0].")\
        chosen = 1'b1;\
  end\

s/\.A_REN(read),/.A_REN(read | chosen),/
