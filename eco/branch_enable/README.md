# Branch enable (release 1.2)

The per-branch combining enable, MRC_CTRL.BRANCH_EN, as a functional ECO on release 1.1's routed database. The
committed `rtl/`, `tb/`, `model/` and `tests/cases/` stay release 1.1's. `make eco-copy` applies these patches, in
name order, to a copy in `build/hunza_div_branch_enable/`, and the flow works on that copy.

| File | Contents |
|---|---|
| `rtl.patch` | MRC_CTRL in `ahb_regs`, the clk_dsp configuration pair widened to 164 bits, the carrier enable and the select gating in `mrc_combiner`, the readys held until the receiver's first load |
| `model.patch` | `combine()` with BRANCH_EN per carrier, and `make_branch_enable_case()` in `make_cases.py` |
| `cases.patch` | generated: the three `mrc_enable_*.hex` files that `make_branch_enable_case()` writes |
| `tb.patch` | the bench's checks of MRC_CTRL in the combiner, resets, idle and ahb runs, and its case path in the copy |
| `eco.tcl` | the ECO on `build/hunza_div/7_eco.odb` (`make eco-change`), whose result `make eco-eco` checks on the sign-off extraction |

The specification's Branch enable and Release 1.2 engineering change sections describe the change and the ECO, and
`signoff/hunza_div_branch_enable.toml` signs it off.
