#!/usr/bin/env python3
"""Write a copy of one RTL file with one surviving mutant of the sign-off
mutation check put back in, for the proofs of this folder.

Each mutant is an exact text replacement that must match once; the script
fails when the RTL no longer holds the text, so a proof never runs on a
mutant that was not built.

A module name after the files renames the copy's module, so that a proof can
instantiate the copy next to the RTL.

usage: mutant_source.py NUMBER RTL_FILE OUT_FILE [MODULE]
"""
import re
import sys

# 95: bit 0 of the reset value of every tile's L1 reference index inverted
# (wc_slot_map, active set)
M95_OLD = """        ref_l0[t] <= 3'd0;
        ref_l1[t] <= 3'd0;
        older[t] <= 8'd0;"""
M95_NEW = """        ref_l0[t] <= 3'd0;
        ref_l1[t] <= 3'd1;
        older[t] <= 8'd0;"""

# 105: the reset select of the handshake state is stuck at 0: the state
# always takes its next value, while ack and creg_valid are still cleared by
# either reset (me_registers, handshake)
M105_OLD = """    if (rst || fabric_in_reset) begin
      state      <= STATE_IDLE;
      ack        <= 1'b0;
      creg_valid <= 1'b0;
    end else begin
      case (state)"""
M105_NEW = """    begin
      case (state)"""
M105_OLD_END = """      endcase
    end
  end

  always @(posedge clk) begin
    if (rst)
      axi_error_clear <= 1'b0;"""
M105_NEW_END = """      endcase
    end
    if (rst || fabric_in_reset) begin
      ack        <= 1'b0;
      creg_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst)
      axi_error_clear <= 1'b0;"""

# the proof of 105 reads the handshake state and its reset condition through
# two ports that only a formal build has
M105_OLD_PORTS = """  output reg  [7:0]  cfg_lambda
);"""
M105_NEW_PORTS = """  output reg  [7:0]  cfg_lambda
`ifdef FORMAL
  ,
  output wire [1:0]  formal_state,
  output wire        formal_in_reset
`endif
);"""
M105_OLD_TAIL = """      ack_rdata <= creg_rdata | own_rdata;
  end

endmodule"""
M105_NEW_TAIL = """      ack_rdata <= creg_rdata | own_rdata;
  end

`ifdef FORMAL
  assign formal_state    = state;
  assign formal_in_reset = rst || fabric_in_reset;
`endif

endmodule"""

# 25: the first-edge condition of the request address is stuck at 1, so
# req_addr loads phase_addr at every edge of the wait state (me_ahb_slave);
# the mutation check applies it to the address register alone, so the copy
# gives that register an always block of its own
M25_OLD = """  always @(posedge hclk) begin
    if (state == STATE_WAIT && !data_held) begin
      req_write <= phase_write;
      req_addr  <= phase_addr;
      req_wdata <= ahb_hwdata;
    end
  end"""
M25_NEW = """  always @(posedge hclk) begin
    if (state == STATE_WAIT && !data_held) begin
      req_write <= phase_write;
      req_wdata <= ahb_hwdata;
    end
  end

  always @(posedge hclk) begin
    if (state == STATE_WAIT && 1'b1)
      req_addr  <= phase_addr;
  end"""

MUTANTS = {
    "25": [(M25_OLD, M25_NEW)],
    "95": [(M95_OLD, M95_NEW)],
    "105": [(M105_OLD, M105_NEW), (M105_OLD_END, M105_NEW_END),
            (M105_OLD_PORTS, M105_NEW_PORTS), (M105_OLD_TAIL, M105_NEW_TAIL)],
}


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in MUTANTS:
        sys.exit("usage: mutant_source.py {%s} RTL_FILE OUT_FILE [MODULE]" % ",".join(MUTANTS))
    number, source, target = sys.argv[1:4]
    with open(source) as f:
        text = f.read()
    for old, new in MUTANTS[number]:
        count = text.count(old)
        if count != 1:
            sys.exit("mutant %s: the text to replace occurs %d times in %s" % (number, count, source))
        text = text.replace(old, new)
    if len(sys.argv) == 5:
        text, count = re.subn(r"^module \w+", "module " + sys.argv[4], text, flags=re.M)
        if count != 1:
            sys.exit("mutant %s: %s holds %d modules, not one" % (number, source, count))
    with open(target, "w") as f:
        f.write(text)


if __name__ == "__main__":
    main()
