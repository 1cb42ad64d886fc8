include = ["signoff/madang_dfe_v2_2.limits.toml", "signoff/madang_dfe.power.toml"]
design = "$v22/design.json"   # the copy of the sources with the patches of releases 1.1, 1.2, 2.0, 2.1 and 2.2 (make v22-source)

[vars]
v22 = "build/madang_dfe_v2_2"

[files]
synth = "$v22/synth/madang_dfe.v"
def = "$v22/flow/results/final.def"
gds = "$v22/flow/results/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$v22/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"   # run-time copy with the input pins' antenna gate area

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$v22/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"   # run-time copy with the input pins' antenna gate area

# MODES
[[mode]]
name = "func"
sdc = ["constraints/madang_dfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/madang_dfe_shift.sdc"]

# SRAM PINS
[[timing.macro_pin]]
name = [
    "u_ch0.u_equalizer.u_bank0.u_macro/addr0", "u_ch0.u_equalizer.u_bank0.u_macro/addr1", "u_ch0.u_equalizer.u_bank0.u_macro/wmask0",
    "u_ch0.u_equalizer.u_bank1.u_macro/addr0", "u_ch0.u_equalizer.u_bank1.u_macro/addr1", "u_ch0.u_equalizer.u_bank1.u_macro/wmask0",
    "u_ch1.u_equalizer.u_bank0.u_macro/addr0", "u_ch1.u_equalizer.u_bank0.u_macro/addr1", "u_ch1.u_equalizer.u_bank0.u_macro/wmask0",
    "u_ch1.u_equalizer.u_bank1.u_macro/addr0", "u_ch1.u_equalizer.u_bank1.u_macro/addr1", "u_ch1.u_equalizer.u_bank1.u_macro/wmask0",
    "u_cal.u_capture0.u_macro/addr0", "u_cal.u_capture0.u_macro/addr1", "u_cal.u_capture0.u_macro/wmask0",
    "u_cal.u_capture1.u_macro/addr0", "u_cal.u_capture1.u_macro/addr1", "u_cal.u_capture1.u_macro/wmask0",
    "u_cal.u_replica.u_macro/addr0", "u_cal.u_replica.u_macro/addr1", "u_cal.u_replica.u_macro/wmask0",
]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit can drive, so these pins take the SDC's 0.75 ns"

# PROBE BENCH
# The testbench again, with probes bound to the SRAM macros and clock gate cells, which keep their names in the
# mutant check's flat netlist. Sign-off's own bench stays at the ports, as its design check asks.
[[extra_bench]]
top = "madang_dfe_tb"
files = [
    "$v22/source/tb/dfe_reference_pkg.sv", "$v22/source/tb/dfe_probes.sv",
    "$v22/source/tb/madang_dfe_tb.sv",
]
inc = ["$v22/source/tb"]
defines = ["DFE_PROBES"]
plusargs = ["+test=workload", "+test=memories", "+test=calibration"]

# SCAN
# The locked budgets time the scan ports in shift alone. In functional use the chains still reach them, so they
# keep half their clock's period each way, the share that shift gives them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, so the synthesized netlist has no chains"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ch*.u_receiver.write_gray", "u_ch*.u_receiver.read_gray", "u_ch*.u_receiver.stop_request", "u_ch*.u_receiver.write_ack"]
to = [
    "u_ch*.u_receiver.u_write_pointer_sync.meta", "u_ch*.u_receiver.u_read_pointer_sync.meta",
    "u_ch*.u_receiver.u_stop_sync.meta", "u_ch*.u_receiver.u_ack_sync.meta",
]
reason = "the FIFO Gray pointers both ways and the restart's stop request and acknowledge, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ch*.u_receiver.fifo_word"]
to = ["u_ch*.u_receiver.fifo_data", "u_ch*.u_receiver.fifo_core"]
reason = "a FIFO word is read through the read mux only once the synchronised write pointer shows it written"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_frontend.request", "u_regs.core_done", "u_regs.core_busy"]
to = ["u_regs.u_request_sync.meta", "u_regs.u_frontend.u_done_sync.meta", "u_regs.u_frontend.u_busy_sync.meta"]
reason = "the register port's request, done and busy levels, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_frontend.held_write", "u_regs.u_frontend.held_addr", "u_regs.u_frontend.held_wdata"]
reason = "the held write flag, address and data are loaded on the synchronised request edge and do not change under an access"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "the held read data is taken once the synchronised done level is seen and is stable until the next access; a core reset that clears it clears reg_ack and reg_rdata at once and holds them clear until the front end has seen the reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_clkctl.u_rst_adc0.sync", "u_clkctl.u_rst_adc1.sync"]
to = ["u_ch*.u_receiver.u_adc_reset_sync.meta"]
reason = "the converter reset's state enters the read side's sync_2ff"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_clkctl.u_rst_core.sync"]
to = ["u_regs.u_frontend.u_core_reset_hold.*", "u_regs.u_frontend.u_core_seen_hold.*"]
reason = "the core reset clears the front end's two hold pairs at once, and clk_reg releases them; both hold a 0 at the release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_adc0_n", "rst_adc1_n", "rst_reg_n"]
reason = "each reset pin asserts at once and is released by its own reset_sync"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_adc0_n", "rst_adc1_n"]
to = ["u_ch*.u_receiver.u_adc_reset_sync.meta"]
reason = "test mode takes each converter reset pin past its reset_sync, straight to the read side's sync_2ff"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_core_n"]
to = ["u_regs.u_frontend.u_core_reset_hold.*", "u_regs.u_frontend.u_core_seen_hold.*", "u_regs.u_frontend.reg_ack", "u_regs.u_frontend.reg_rdata"]
reason = "test mode takes the core reset pin past its reset_sync, straight to the front end's hold pairs and to the clear of reg_ack and reg_rdata"


# FROZEN
# Release 2.2, like 2.0 and 2.1, is a new layout with the pins, pin order and outline of 1.x,
# so that it drops into the chip's top in place of 1.2.
[frozen]
start = "build/madang_dfe/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# POWER
[[goal]]
figure = "power_mw"
max = 138.0
