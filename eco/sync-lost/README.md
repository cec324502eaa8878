# Sync-loss flag

STATUS bit 0 shows whether the block is synchronized, but a long `trk_ready` stall that loses synchronization is
hidden from software once the next `cell_sync` row has set it again. This change adds a sticky flag beside it, so
that one STATUS read shows both the present state and any loss since the last clear.

| Register | Bit | Name | Reset | Function |
|---|---|---|---|---|
| STATUS (0x01) | 2 | SYNC_LOST | 0 | set by every synchronization loss that `SYNC_LOSSES` counts, from the edge after the loss; cleared by a core reset and by any write to `COUNTER_CLEAR` |

A clear and a loss at one edge leave the bit clear, as they leave the counters. No port changes, and every other
register and bit reads as in release 1.4. Bits 31 to 3 of STATUS still read 0.

## Files

| File | Contents |
|---|---|
| `change.patch` | the RTL (`ctm_config`), the reference model, the case generator and the testbench |
| `change.tcl` | the same change as gates on spare cells, read by the metal-only ECO stage |

The model sets the bit on a STATUS read that follows a counted loss with no clear in between. The `syncloss` case
reads STATUS after the stall (0x4), after the resynchronization (0x5) and, new in this change, after a write to
`COUNTER_CLEAR` (0x1). The testbench takes the case folder from `+cases=`, so that the patched copy's bench
reads the patched copy's cases; without it, it reads `tests/cases` as before.

## Why it fits the spares

The change needs one flip-flop and six gates, all of them in one spare cluster:

| Gate | Spare | Function |
|---|---|---|
| `eco_sync_hold` | `nor2_1` | NOR of the flag and `u_ctm.ev_sync_loss` |
| `eco_sync_next` | `nor2_1` | NOR of that and the counter clear (`_13222_`), the flag's next state |
| `u_ctm.u_config.sync_lost` | `sdfrtp_1` | the flag, on the spare's own `clk` leaf, reset by the core reset leaf of `u_ctm.u_config.run` |
| `eco_status_select_n` | `nand2_1` | NAND of the two halves of the STATUS address decode, from their placement buffers' outputs (`net13944`, `net13088`) |
| `eco_status_select` | `inv_1` | the STATUS address decode |
| `eco_status_bit_n` | `a21oi_1` | NOR of the flag AND the decode with the existing read terms of bit 2 (`_13177_`) |
| `eco_status_bit` | `inv_1` | the read terms of bit 2 with the flag added, moved onto `_41486_/A2` |

The flag's next state and the address decode exist in the released netlist: the counters already clear on
`_13222_`, and bits 0 and 1 of STATUS read through the same two decode nets. The read data register's bit 2 takes
the new term through the pin that carries the other read terms of that bit, so the read enable, the table path
and the echo of write data stay as they are.

The decode halves are read after the placement buffers that the flow put on `_12974_` and `_12991_`, whose outputs
run beside cluster 38. Taken from the gates' own nets, the extra wire to the cluster gave the `nor2b_1` driving
`_12974_` 0.816 ns of slew at ss, over the 0.75 ns limit (rehearsal on r22's final database), and a metal-only
change cannot resize a driver or add a buffer. The other net and instance names are those of the released
synthesis, which the spare clusters do not change. If a
later netlist renames one, the stage stops on the missing name; a name that survives with another function is
caught only by sign-off's equivalence check against `build/ctm8_eco/synth.v`.

## Running it

```
make eco-source eco-synth eco-bench BLOCK=ctm8
make metal-eco BLOCK=ctm8 THREADS=4
signoff run signoff/ctm8_eco.toml -j 4
```

`make metal-eco` reads `build/ctm8/final.odb` (set `ECO_START` for another database) and writes
`build/ctm8_eco/`: `start.odb` (the copy that the frozen check compares with), `final.odb`, `final.def`,
`final.v`, `final.gds`, and `reports/metal_eco.txt` with the spares used, the nets routed again and the slack
before and after.
