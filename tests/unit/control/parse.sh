#!/bin/sh
# Parse and elaborate the control and test units in Yosys (read_slang), with
# the kit cells and SRAM macros as blackboxes. Usage: parse.sh BUILD_DIR RTL...
set -e
build=$1
shift
stubs=$build/kit_blackbox.v

cat > "$stubs" <<'STUBS'
(* blackbox *) module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE); endmodule
(* blackbox *) module sg13g2_mux2_2 (output X, input A0, input A1, input S); endmodule
(* blackbox *) module sg13g2_buf_1 (output X, input A); endmodule
(* blackbox *) module sg13g2_buf_4 (output X, input A); endmodule
(* blackbox *) module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, inout pad, output p2c); endmodule
(* blackbox *) module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, inout pad, input c2p); endmodule
(* blackbox *) module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
(* blackbox *) module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
(* blackbox *) module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
(* blackbox *) module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss); endmodule
STUBS

# One run per unit, and one per March controller size as the top sets it
for unit in skagit_pads skagit_clkrst skagit_spi skagit_tap skagit_ijtag \
            skagit_mbist:4:10 skagit_mbist:2:10 skagit_mbist:2:6 skagit_mbist:1:8; do
  top=${unit%%:*}
  params=""
  name=$top
  if [ "$top" != "$unit" ]; then
    sizes=${unit#*:}
    params="-G NUM_MEMS=${sizes%%:*} -G ADDR_BITS=${sizes#*:}"
    name=${top}_$(echo "$sizes" | tr ':' '_')
  fi
  log=$build/parse_$name.log
  if yosys -p "read_verilog $stubs; read_slang $* --top $top $params; hierarchy -check -top $top; proc; flatten; opt -purge; stat" > "$log" 2>&1; then
    cells=$(grep -m1 -E '^ +[0-9]+ +cells$' "$log" | tr -s ' ')
    echo "PARSE OK $name ($cells)"
  else
    grep -E 'ERROR|error' "$log" | head -5
    echo "PARSE FAILED $name, see $log"
    exit 1
  fi
done
