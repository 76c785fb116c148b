#!/usr/bin/env bash
# Proves that a surviving mutant of the tile's draw drives the same outputs as
# the original tile from a start of zeros, under the tile's own port rules:
# the original's schedule assertions are taken as assumptions.
# Usage: tb/proofs/tile_mutants.sh MUTANT
#   in the tile: port_cmd read_gate
#   in the update logic: product_gate port_only lead_operand leak_pick
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=$1
case $mutant in
  port_cmd|read_gate) form=whole ;;
  product_gate|port_only|lead_operand|leak_pick) form=update ;;
  *) echo "unknown mutant $mutant" >&2; exit 2 ;;
esac
work=$root/build/proofs/tile_$mutant
rm -rf "$work"
mkdir -p "$work"

python3 - "$root/rtl" "$work" "$mutant" "$form" <<'PYTHON'
import sys
rtl, work, mutant, form = sys.argv[1:]
tile = open(f"{rtl}/tap_tile.sv").read()
update = open(f"{rtl}/tap_update.sv").read()

def change(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new, 1)

def append(text, lines):
    text = text.rstrip()
    assert text.endswith("endmodule")
    return text[:-len("endmodule")].rstrip() + "\n" + lines + "\nendmodule\n"

# each change as the mutant draw makes it
gate_tile = change(tile, "module tap_tile", "module tap_tile_gate")
gate_update = change(update, "module tap_update", "module tap_update_gate")
if mutant == "port_cmd":
    gate_tile = change(gate_tile, "      port_cmd <= 1'b0;\n", "")
    gate_tile = change(gate_tile, "      port_cmd <= tap_req;\n", "")
    gate_tile = change(gate_tile, "  // sweep parameters\n",
                       "  always_ff @(posedge clk_core) begin\n    port_cmd <= tap_req;\n  end\n\n  // sweep parameters\n")
elif mutant == "read_gate":
    gate_tile = change(gate_tile, "    .enable(port_cmd & ~port_write),\n", "    .enable(port_cmd),\n")
elif mutant == "product_gate":
    gate_update = change(gate_update, "    .enable(product_load),\n", "    .enable(1'b1),\n")
elif mutant == "port_only":
    gate_update = change(gate_update, "assign port_only = port_on & ~adapt;", "assign port_only = port_on;")
elif mutant == "lead_operand":
    # the draw forces the select of bit 9 of the quadrature rail alone
    select = "~(lead_near[2 + b / 5] | lead_far[2 + b / 5])"
    gate_update = change(gate_update, f"| (operand_q[b] & {select});",
                         f"| (operand_q[b] & (b == 9 ? 1'b1 : {select}));")
elif mutant == "leak_pick":
    # caught by the bench, so the proof must fail on it
    gate_update = change(gate_update, "leak_coarse <= leak_on ? 4'b0001 << leak[4:3] : 4'b0000;",
                         "leak_coarse <= leak_on ? (4'b0001 << leak[4:3]) | 4'b0001 : 4'b0000;")

if form == "whole":
    open(f"{work}/tap_tile_gold.sv", "w").write(change(tile, "module tap_tile", "module tap_tile_gold"))
    open(f"{work}/tap_tile_gate.sv", "w").write(gate_tile)
    sys.exit(0)

# One tile drives its own update logic and the mutant's from the same nets,
# and the two must give the same next tap values. The rest of the mutant tile
# then follows the original register for register.
instance = tile[tile.index("  tap_update u_update (\n"):]
instance = instance[:instance.index("  );\n") + len("  );\n")]
mutant_instance = change(instance, "  tap_update u_update (", "  tap_update_gate u_mutant (")
mutant_instance = change(mutant_instance, "    .next_i(next_i),\n    .next_q(next_q)\n",
                         "    .next_i(mutant_next_i),\n    .next_q(mutant_next_q)\n")
gold_instance = change(instance, "  tap_update u_update (\n", "  tap_update_gold u_update (\n")
gold_instance = change(gold_instance, "    .rst_n(rst_n),\n",
                       "    .rst_n(rst_n),\n    .operands_idle(update_pointer[TAPS-2:0] == '0),\n")

tile_lemmas = """
  // lemmas
  always_comb begin
    assert ((update_pointer & ~sweep_pointer) == '0);
    assert ((lead_near | lead_far) == {4{sweep_cmd}});
  end
"""

# The shadow loads at every edge as an ungated product register would, so
# the product register's value in an update is stated without its gate.
update_lemmas = """
  // lemmas
  logic               shadow_clk;
  logic               loaded;
  logic signed [22:0] shadow_i;
  logic signed [22:0] shadow_q;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      shadow_i <= '0;
      shadow_q <= '0;
    end else begin
      loaded <= product_load | test_enable;
      shadow_i <= total_i;
      shadow_q <= total_q;
    end
  end

  always_comb begin
    if (operands_idle) begin
      assert (operand_i == '0 && operand_q == '0);
    end
    if (adapt) begin
      assert (loaded);
    end
    if (loaded) begin
      assert (product_i == shadow_i && product_q == shadow_q);
    end
  end
"""

pair_check = """
  // the mutant's update logic
  logic [21:0] mutant_next_i;
  logic [21:0] mutant_next_q;

""" + mutant_instance + """
  // The next tap values are used only at an edge, and the port rules are
  // checked before every edge outside reset, so a state that breaks them can
  // only be left through a reset. The rules are therefore assumed in every
  // state outside reset.
  always_comb begin
    if (rst_n) begin
      assume (!(update_pointer[0] && psum_seen && loop_edges > 4'd12));
      assume (!(port_cmd && sweeping));
      assume (!(shift_cmd && (sweep_cmd || sweeping)));
      assume (!(sweep_cmd && sweeping));
      assert (mutant_next_i == next_i && mutant_next_q == next_q);
    end
  end
"""

gold_update = change(update, "module tap_update (", "module tap_update_gold (")
gold_update = change(gold_update, "  input  logic               rst_n,\n",
                     "  input  logic               rst_n,\n  input  logic               operands_idle,\n")
gold_update = append(gold_update, update_lemmas)

# schedule checks turned into the port rules
assert tile.count("assert (") == 4
gold_tile = change(tile.replace("assert (", "assume ("), "module tap_tile", "module tap_tile_gold")
gold_tile = change(gold_tile, instance, gold_instance)
lemma_tile = append(gold_tile, tile_lemmas)
pair_tile = append(gold_tile, tile_lemmas.replace("assert (", "assume (") + pair_check)

open(f"{work}/lemma_update.sv", "w").write(gold_update)
open(f"{work}/pair_update.sv", "w").write(gold_update.replace("assert (", "assume ("))
open(f"{work}/tap_update_gate.sv", "w").write(gate_update)
open(f"{work}/lemma_tile.sv", "w").write(lemma_tile)
open(f"{work}/pair_tile.sv", "w").write(pair_tile)
PYTHON

rtl=$root/rtl
sources="$rtl/merlot_pkg.sv $rtl/booth_rows.sv $rtl/carry_save_tree.sv $root/tb/proofs/clock_gate_model.sv $rtl/delay_line.sv $rtl/tap_mac.sv"

# one global clock, as SymbiYosys builds a multiclock model
aiger() {
  cat <<YOSYS
hierarchy -top $1
prep -top $1
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
setundef -undriven -anyseq
opt -fast
flatten
formalff -assume
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset $work/$2.aig
YOSYS
}

seconds=${PROOF_SECONDS:-1800}
cd "$work"

if [ $form = whole ]; then
  {
    echo "read_slang $sources $rtl/tap_update.sv $work/tap_tile_gold.sv $work/tap_tile_gate.sv --top tap_tile_gold --top tap_tile_gate"
    echo "proc"
    echo "chformal -assert2assume tap_tile_gold"
    echo "chformal -remove tap_tile_gate"
    echo "memory_map"
    echo "opt_clean"
    echo "setundef -zero -init"
    echo "miter -equiv -flatten -make_assert -ignore_gold_x tap_tile_gold tap_tile_gate miter"
    aiger miter miter
  } > miter.ys
  yosys -q -l yosys.log miter.ys > /dev/null 2>&1
  # The two copies match register by register away from the change, which
  # signal correspondence finds before the proof proper.
  timeout "$seconds" yosys-abc -c "read_aiger miter.aig; fold; strash; &get; &lcorr; &scl; &scorr; &put; dprove -v" > abc.log 2>&1 || true
  tail -2 abc.log
  grep -q "Networks are equivalent" abc.log
  exit 0
fi

for model in lemma pair; do
  {
    echo "read_slang $sources $rtl/tap_update.sv $work/${model}_update.sv $work/tap_update_gate.sv $work/${model}_tile.sv --top tap_tile_gold"
    echo "proc"
    echo "memory_map"
    echo "opt_clean"
    echo "setundef -zero -init"
    aiger tap_tile_gold $model
  } > $model.ys
  yosys -q -l $model.yosys.log $model.ys > /dev/null 2>&1
done

# The lemmas hold in the original tile under the port rules.
timeout "$seconds" yosys-abc -c "read_aiger lemma.aig; fold; orpos; strash; scleanup; pdr" > lemma.log 2>&1 || true
tail -1 lemma.log
grep -q "Property proved" lemma.log

# With the port rules and the lemmas as constraints in every frame, signal
# correspondence matches the mutant's registers with the original's and
# usually leaves the check a constant.
timeout "$seconds" yosys-abc -c "read_aiger pair.aig; scorr -c; fold; orpos; print_stats; dprove" > pair.log 2>&1 || true
tail -1 pair.log
grep -Eq "^UNSATISFIABLE|Networks are equivalent" pair.log
