include = "signoff/zurna_ofe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/orfs/results/asap7/zurna_ofe/base/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lock-up latch where a scan chain passes from hclk to clk flops (doc/plan.rst, Scan)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave starts a transfer on HTRANS[1] alone: IDLE and BUSY are both no transfer, and NONSEQ and SEQ are served alike (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["desc_data[11]"]
reason = "descriptor bit 11 is reserved, written 0 and ignored (doc/interface.rst, Descriptor)"

# Clock-domain crossings of zo_cdc and the two reset synchronizers
# (doc/plan.rst, Clocks and resets; rtl/zo_cdc.sv)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_n", "u_cdc.request_n", "u_cdc.in_reset"]
reason = "four-phase handshake: request to clk, acknowledge and the core's reset state to hclk, each through a two-flop zo_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.stage1"]
reason = "fabric reset, asserted and released on hclk edges in zo_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "core reset, asserted and released on clk edges in zo_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.reg_addr", "u_cdc.reg_wdata", "u_cdc.reg_write"]
reason = "request data held on hclk from the start of a handshake to its end; clk reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.h_error", "u_cdc.h_rdata"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.ahb_hrdata"]
reason = "answer held on clk while the acknowledge is low; hclk takes it only after the synchronized acknowledge"

# IR drop at the workload's power with 3 mW added for each SRAM macro, as the
# specification gives it. The sign-off adds it to each macro's power from the
# kit's view, so the power figure of a run includes it too (24 mW in all).
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
