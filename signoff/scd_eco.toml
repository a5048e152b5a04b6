# ==============================================================================
# scd_eco.toml    Sign-off of release 1.1 of scd, a functional ECO
# ==============================================================================

include = "signoff/scd.limits.toml"
design  = "eco/design.json"

# Release 1.1 is built in its own flow variant from release 1.0's final
# block (make eco-function).
[vars]
variant = "r11"

[files]
synth = "build/flow/results/asap7/scd/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/scd/$variant/6_final.odb"
gds   = "build/flow/results/asap7/scd/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# ECO bounds
# ------------------------------------------------------------------------------

# The cells that the patch removes are the gates of the old cones, left
# without load (the flow lists them in 5_route_patch_removed.txt of the
# variant); the names are those of run pass-14's patch of the schedule and
# framing changes on run pass-12's release 1.0 block.
[frozen]
start  = "build/flow/results/asap7/scd/n4/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*_clone*",
          "_078960_",
          "_078962_",
          "_135507_",
          "_135511_",
          "_138292_",
          "_138293_",
          "_138294_",
          "_138295_",
          "_138296_",
          "_138297_",
          "_138298_",
          "_138299_",
          "_138300_",
          "_138371_",
          "_138433_",
          "_138434_",
          "_138435_",
          "_138503_",
          "_138504_",
          "_140424_",
          "_140425_",
          "_140426_",
          "_140429_",
          "_140430_",
          "_140432_",
          "_140920_",
          "_140924_",
          "_140929_",
          "_140933_",
          "_140940_",
          "_140941_",
          "_140942_",
          "_140943_",
          "_140946_",
          "_140947_",
          "_140953_",
          "_140956_",
          "_140957_",
          "_140959_",
          "_140960_",
          "_140961_",
          "_140962_",
          "_140963_",
          "_140964_",
          "_140965_",
          "_140966_",
          "_140967_",
          "_140968_",
          "_140969_",
          "_149968_",
          "_149969_",
          "_149971_",
          "place9782"]
reason = "the functional ECO removes the gates of the changed registers' old cones, which drive nothing once the registers take the new cones, and adds clones of the kernel-feeding registers over 16 loads, with their clock leaf buffers (*_clone*)"

# Set from run pass-13 (570 cells added, 2,104 nets rerouted) and from the
# scan clones of the kernel feeders applied to release 1.0's final block
# alone: 345 clones, 76 clock leaf buffers and 316 inverter copies, since a
# register and its clone share one more load, the scan input between them,
# and each predecode line's inverter tree is split. The copies add 316 nets,
# the inverter and buffer outputs that each give a load to a copy another
# 316, and the clones' scan enables 40. Room is left for the repair and the
# detailed router to differ. The nets goal was first set at 2,700 from a
# count without the 316 nets that give a load; run pass-14's routing ECO
# touched 2,907 nets, and the goal was set again before its sign-off.
[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "nets_rerouted"
max    = 3400

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/scd.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scd.sdc"]

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Every register is a 32-bit word with its fields in bit 0, so the byte offset
# and write-data bits 31 to 1 are never read.
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]",
          "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
          "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
          "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
          "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the byte offset apb_paddr[1:0] is ignored and unused register bits ignore writes (Moundridge-SCD interface, section 2)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement; functional mode holds scan_en low"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "core reset, asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
reason = "APB reset, asserted asynchronously and released through u_apb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ctrl_enable", "u_regs.core_request"]
reason = "enable bit and counter request, from the APB domain into u_enable_sync and u_request_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack", "u_core_reset_sync.q"]
reason = "counter acknowledge and the core's reset state, from the core domain into u_ack_sync and u_ready_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_word"]
reason = "32-bit counter word, held in the core until the APB side has seen the acknowledge through u_ack_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_select", "u_regs.request_write", "u_regs.request_clear"]
reason = "request fields, held in the APB domain until the core has seen the request through u_request_sync"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip feeds the block where its M8 straps cross the block's M7 supply
# pins. The M8 straps alternate VDD and VSS every 10.8 um, so each net has one
# every 21.6 um. The points below are written by scripts/power_sources.tcl
# from the floorplan database (make power-sources-update), and make
# power-sources fails when they no longer match the floorplan's pins.
[power]
mode = "func"
sources.VDD = [
    ["M7", 5.884, 5.400],
    ["M7", 5.884, 27.000],
    ["M7", 5.884, 48.600],
    ["M7", 5.884, 70.200],
    ["M7", 5.884, 91.800],
    ["M7", 5.884, 113.400],
    ["M7", 5.884, 135.000],
    ["M7", 5.884, 156.600],
    ["M7", 5.884, 178.200],
    ["M7", 5.884, 199.800],
    ["M7", 5.884, 221.400],
    ["M7", 11.284, 5.400],
    ["M7", 11.284, 27.000],
    ["M7", 11.284, 48.600],
    ["M7", 11.284, 70.200],
    ["M7", 11.284, 91.800],
    ["M7", 11.284, 113.400],
    ["M7", 11.284, 135.000],
    ["M7", 11.284, 156.600],
    ["M7", 11.284, 178.200],
    ["M7", 11.284, 199.800],
    ["M7", 11.284, 221.400],
    ["M7", 16.684, 5.400],
    ["M7", 16.684, 27.000],
    ["M7", 16.684, 48.600],
    ["M7", 16.684, 70.200],
    ["M7", 16.684, 91.800],
    ["M7", 16.684, 113.400],
    ["M7", 16.684, 135.000],
    ["M7", 16.684, 156.600],
    ["M7", 16.684, 178.200],
    ["M7", 16.684, 199.800],
    ["M7", 16.684, 221.400],
    ["M7", 22.084, 5.400],
    ["M7", 22.084, 27.000],
    ["M7", 22.084, 48.600],
    ["M7", 22.084, 70.200],
    ["M7", 22.084, 91.800],
    ["M7", 22.084, 113.400],
    ["M7", 22.084, 135.000],
    ["M7", 22.084, 156.600],
    ["M7", 22.084, 178.200],
    ["M7", 22.084, 199.800],
    ["M7", 22.084, 221.400],
    ["M7", 27.484, 5.400],
    ["M7", 27.484, 27.000],
    ["M7", 27.484, 48.600],
    ["M7", 27.484, 70.200],
    ["M7", 27.484, 91.800],
    ["M7", 27.484, 113.400],
    ["M7", 27.484, 135.000],
    ["M7", 27.484, 156.600],
    ["M7", 27.484, 178.200],
    ["M7", 27.484, 199.800],
    ["M7", 27.484, 221.400],
    ["M7", 32.884, 5.400],
    ["M7", 32.884, 27.000],
    ["M7", 32.884, 48.600],
    ["M7", 32.884, 70.200],
    ["M7", 32.884, 91.800],
    ["M7", 32.884, 113.400],
    ["M7", 32.884, 135.000],
    ["M7", 32.884, 156.600],
    ["M7", 32.884, 178.200],
    ["M7", 32.884, 199.800],
    ["M7", 32.884, 221.400],
    ["M7", 38.284, 5.400],
    ["M7", 38.284, 27.000],
    ["M7", 38.284, 48.600],
    ["M7", 38.284, 70.200],
    ["M7", 38.284, 91.800],
    ["M7", 38.284, 113.400],
    ["M7", 38.284, 135.000],
    ["M7", 38.284, 156.600],
    ["M7", 38.284, 178.200],
    ["M7", 38.284, 199.800],
    ["M7", 38.284, 221.400],
    ["M7", 43.684, 5.400],
    ["M7", 43.684, 27.000],
    ["M7", 43.684, 48.600],
    ["M7", 43.684, 70.200],
    ["M7", 43.684, 91.800],
    ["M7", 43.684, 113.400],
    ["M7", 43.684, 135.000],
    ["M7", 43.684, 156.600],
    ["M7", 43.684, 178.200],
    ["M7", 43.684, 199.800],
    ["M7", 43.684, 221.400],
    ["M7", 49.084, 5.400],
    ["M7", 49.084, 27.000],
    ["M7", 49.084, 48.600],
    ["M7", 49.084, 70.200],
    ["M7", 49.084, 91.800],
    ["M7", 49.084, 113.400],
    ["M7", 49.084, 135.000],
    ["M7", 49.084, 156.600],
    ["M7", 49.084, 178.200],
    ["M7", 49.084, 199.800],
    ["M7", 49.084, 221.400],
    ["M7", 54.484, 5.400],
    ["M7", 54.484, 27.000],
    ["M7", 54.484, 48.600],
    ["M7", 54.484, 70.200],
    ["M7", 54.484, 91.800],
    ["M7", 54.484, 113.400],
    ["M7", 54.484, 135.000],
    ["M7", 54.484, 156.600],
    ["M7", 54.484, 178.200],
    ["M7", 54.484, 199.800],
    ["M7", 54.484, 221.400],
    ["M7", 59.884, 5.400],
    ["M7", 59.884, 27.000],
    ["M7", 59.884, 48.600],
    ["M7", 59.884, 70.200],
    ["M7", 59.884, 91.800],
    ["M7", 59.884, 113.400],
    ["M7", 59.884, 135.000],
    ["M7", 59.884, 156.600],
    ["M7", 59.884, 178.200],
    ["M7", 59.884, 199.800],
    ["M7", 59.884, 221.400],
    ["M7", 65.284, 5.400],
    ["M7", 65.284, 27.000],
    ["M7", 65.284, 48.600],
    ["M7", 65.284, 70.200],
    ["M7", 65.284, 91.800],
    ["M7", 65.284, 113.400],
    ["M7", 65.284, 135.000],
    ["M7", 65.284, 156.600],
    ["M7", 65.284, 178.200],
    ["M7", 65.284, 199.800],
    ["M7", 65.284, 221.400],
    ["M7", 70.684, 5.400],
    ["M7", 70.684, 27.000],
    ["M7", 70.684, 48.600],
    ["M7", 70.684, 70.200],
    ["M7", 70.684, 91.800],
    ["M7", 70.684, 113.400],
    ["M7", 70.684, 135.000],
    ["M7", 70.684, 156.600],
    ["M7", 70.684, 178.200],
    ["M7", 70.684, 199.800],
    ["M7", 70.684, 221.400],
    ["M7", 76.084, 5.400],
    ["M7", 76.084, 27.000],
    ["M7", 76.084, 48.600],
    ["M7", 76.084, 70.200],
    ["M7", 76.084, 91.800],
    ["M7", 76.084, 113.400],
    ["M7", 76.084, 135.000],
    ["M7", 76.084, 156.600],
    ["M7", 76.084, 178.200],
    ["M7", 76.084, 199.800],
    ["M7", 76.084, 221.400],
    ["M7", 81.484, 5.400],
    ["M7", 81.484, 27.000],
    ["M7", 81.484, 48.600],
    ["M7", 81.484, 70.200],
    ["M7", 81.484, 91.800],
    ["M7", 81.484, 113.400],
    ["M7", 81.484, 135.000],
    ["M7", 81.484, 156.600],
    ["M7", 81.484, 178.200],
    ["M7", 81.484, 199.800],
    ["M7", 81.484, 221.400],
    ["M7", 86.884, 5.400],
    ["M7", 86.884, 27.000],
    ["M7", 86.884, 48.600],
    ["M7", 86.884, 70.200],
    ["M7", 86.884, 91.800],
    ["M7", 86.884, 113.400],
    ["M7", 86.884, 135.000],
    ["M7", 86.884, 156.600],
    ["M7", 86.884, 178.200],
    ["M7", 86.884, 199.800],
    ["M7", 86.884, 221.400],
    ["M7", 92.284, 5.400],
    ["M7", 92.284, 27.000],
    ["M7", 92.284, 48.600],
    ["M7", 92.284, 70.200],
    ["M7", 92.284, 91.800],
    ["M7", 92.284, 113.400],
    ["M7", 92.284, 135.000],
    ["M7", 92.284, 156.600],
    ["M7", 92.284, 178.200],
    ["M7", 92.284, 199.800],
    ["M7", 92.284, 221.400],
    ["M7", 97.684, 5.400],
    ["M7", 97.684, 27.000],
    ["M7", 97.684, 48.600],
    ["M7", 97.684, 70.200],
    ["M7", 97.684, 91.800],
    ["M7", 97.684, 113.400],
    ["M7", 97.684, 135.000],
    ["M7", 97.684, 156.600],
    ["M7", 97.684, 178.200],
    ["M7", 97.684, 199.800],
    ["M7", 97.684, 221.400],
    ["M7", 103.084, 5.400],
    ["M7", 103.084, 27.000],
    ["M7", 103.084, 48.600],
    ["M7", 103.084, 70.200],
    ["M7", 103.084, 91.800],
    ["M7", 103.084, 113.400],
    ["M7", 103.084, 135.000],
    ["M7", 103.084, 156.600],
    ["M7", 103.084, 178.200],
    ["M7", 103.084, 199.800],
    ["M7", 103.084, 221.400],
    ["M7", 108.484, 5.400],
    ["M7", 108.484, 27.000],
    ["M7", 108.484, 48.600],
    ["M7", 108.484, 70.200],
    ["M7", 108.484, 91.800],
    ["M7", 108.484, 113.400],
    ["M7", 108.484, 135.000],
    ["M7", 108.484, 156.600],
    ["M7", 108.484, 178.200],
    ["M7", 108.484, 199.800],
    ["M7", 108.484, 221.400],
    ["M7", 113.884, 5.400],
    ["M7", 113.884, 27.000],
    ["M7", 113.884, 48.600],
    ["M7", 113.884, 70.200],
    ["M7", 113.884, 91.800],
    ["M7", 113.884, 113.400],
    ["M7", 113.884, 135.000],
    ["M7", 113.884, 156.600],
    ["M7", 113.884, 178.200],
    ["M7", 113.884, 199.800],
    ["M7", 113.884, 221.400],
    ["M7", 119.284, 5.400],
    ["M7", 119.284, 27.000],
    ["M7", 119.284, 48.600],
    ["M7", 119.284, 70.200],
    ["M7", 119.284, 91.800],
    ["M7", 119.284, 113.400],
    ["M7", 119.284, 135.000],
    ["M7", 119.284, 156.600],
    ["M7", 119.284, 178.200],
    ["M7", 119.284, 199.800],
    ["M7", 119.284, 221.400],
    ["M7", 124.684, 5.400],
    ["M7", 124.684, 27.000],
    ["M7", 124.684, 48.600],
    ["M7", 124.684, 70.200],
    ["M7", 124.684, 91.800],
    ["M7", 124.684, 113.400],
    ["M7", 124.684, 135.000],
    ["M7", 124.684, 156.600],
    ["M7", 124.684, 178.200],
    ["M7", 124.684, 199.800],
    ["M7", 124.684, 221.400],
    ["M7", 130.084, 5.400],
    ["M7", 130.084, 27.000],
    ["M7", 130.084, 48.600],
    ["M7", 130.084, 70.200],
    ["M7", 130.084, 91.800],
    ["M7", 130.084, 113.400],
    ["M7", 130.084, 135.000],
    ["M7", 130.084, 156.600],
    ["M7", 130.084, 178.200],
    ["M7", 130.084, 199.800],
    ["M7", 130.084, 221.400],
    ["M7", 135.484, 5.400],
    ["M7", 135.484, 27.000],
    ["M7", 135.484, 48.600],
    ["M7", 135.484, 70.200],
    ["M7", 135.484, 91.800],
    ["M7", 135.484, 113.400],
    ["M7", 135.484, 135.000],
    ["M7", 135.484, 156.600],
    ["M7", 135.484, 178.200],
    ["M7", 135.484, 199.800],
    ["M7", 135.484, 221.400],
    ["M7", 140.884, 5.400],
    ["M7", 140.884, 27.000],
    ["M7", 140.884, 48.600],
    ["M7", 140.884, 70.200],
    ["M7", 140.884, 91.800],
    ["M7", 140.884, 113.400],
    ["M7", 140.884, 135.000],
    ["M7", 140.884, 156.600],
    ["M7", 140.884, 178.200],
    ["M7", 140.884, 199.800],
    ["M7", 140.884, 221.400],
]
sources.VSS = [
    ["M7", 4.860, 16.200],
    ["M7", 4.860, 37.800],
    ["M7", 4.860, 59.400],
    ["M7", 4.860, 81.000],
    ["M7", 4.860, 102.600],
    ["M7", 4.860, 124.200],
    ["M7", 4.860, 145.800],
    ["M7", 4.860, 167.400],
    ["M7", 4.860, 189.000],
    ["M7", 4.860, 210.600],
    ["M7", 10.260, 16.200],
    ["M7", 10.260, 37.800],
    ["M7", 10.260, 59.400],
    ["M7", 10.260, 81.000],
    ["M7", 10.260, 102.600],
    ["M7", 10.260, 124.200],
    ["M7", 10.260, 145.800],
    ["M7", 10.260, 167.400],
    ["M7", 10.260, 189.000],
    ["M7", 10.260, 210.600],
    ["M7", 15.660, 16.200],
    ["M7", 15.660, 37.800],
    ["M7", 15.660, 59.400],
    ["M7", 15.660, 81.000],
    ["M7", 15.660, 102.600],
    ["M7", 15.660, 124.200],
    ["M7", 15.660, 145.800],
    ["M7", 15.660, 167.400],
    ["M7", 15.660, 189.000],
    ["M7", 15.660, 210.600],
    ["M7", 21.060, 16.200],
    ["M7", 21.060, 37.800],
    ["M7", 21.060, 59.400],
    ["M7", 21.060, 81.000],
    ["M7", 21.060, 102.600],
    ["M7", 21.060, 124.200],
    ["M7", 21.060, 145.800],
    ["M7", 21.060, 167.400],
    ["M7", 21.060, 189.000],
    ["M7", 21.060, 210.600],
    ["M7", 26.460, 16.200],
    ["M7", 26.460, 37.800],
    ["M7", 26.460, 59.400],
    ["M7", 26.460, 81.000],
    ["M7", 26.460, 102.600],
    ["M7", 26.460, 124.200],
    ["M7", 26.460, 145.800],
    ["M7", 26.460, 167.400],
    ["M7", 26.460, 189.000],
    ["M7", 26.460, 210.600],
    ["M7", 31.860, 16.200],
    ["M7", 31.860, 37.800],
    ["M7", 31.860, 59.400],
    ["M7", 31.860, 81.000],
    ["M7", 31.860, 102.600],
    ["M7", 31.860, 124.200],
    ["M7", 31.860, 145.800],
    ["M7", 31.860, 167.400],
    ["M7", 31.860, 189.000],
    ["M7", 31.860, 210.600],
    ["M7", 37.260, 16.200],
    ["M7", 37.260, 37.800],
    ["M7", 37.260, 59.400],
    ["M7", 37.260, 81.000],
    ["M7", 37.260, 102.600],
    ["M7", 37.260, 124.200],
    ["M7", 37.260, 145.800],
    ["M7", 37.260, 167.400],
    ["M7", 37.260, 189.000],
    ["M7", 37.260, 210.600],
    ["M7", 42.660, 16.200],
    ["M7", 42.660, 37.800],
    ["M7", 42.660, 59.400],
    ["M7", 42.660, 81.000],
    ["M7", 42.660, 102.600],
    ["M7", 42.660, 124.200],
    ["M7", 42.660, 145.800],
    ["M7", 42.660, 167.400],
    ["M7", 42.660, 189.000],
    ["M7", 42.660, 210.600],
    ["M7", 48.060, 16.200],
    ["M7", 48.060, 37.800],
    ["M7", 48.060, 59.400],
    ["M7", 48.060, 81.000],
    ["M7", 48.060, 102.600],
    ["M7", 48.060, 124.200],
    ["M7", 48.060, 145.800],
    ["M7", 48.060, 167.400],
    ["M7", 48.060, 189.000],
    ["M7", 48.060, 210.600],
    ["M7", 53.460, 16.200],
    ["M7", 53.460, 37.800],
    ["M7", 53.460, 59.400],
    ["M7", 53.460, 81.000],
    ["M7", 53.460, 102.600],
    ["M7", 53.460, 124.200],
    ["M7", 53.460, 145.800],
    ["M7", 53.460, 167.400],
    ["M7", 53.460, 189.000],
    ["M7", 53.460, 210.600],
    ["M7", 58.860, 16.200],
    ["M7", 58.860, 37.800],
    ["M7", 58.860, 59.400],
    ["M7", 58.860, 81.000],
    ["M7", 58.860, 102.600],
    ["M7", 58.860, 124.200],
    ["M7", 58.860, 145.800],
    ["M7", 58.860, 167.400],
    ["M7", 58.860, 189.000],
    ["M7", 58.860, 210.600],
    ["M7", 64.260, 16.200],
    ["M7", 64.260, 37.800],
    ["M7", 64.260, 59.400],
    ["M7", 64.260, 81.000],
    ["M7", 64.260, 102.600],
    ["M7", 64.260, 124.200],
    ["M7", 64.260, 145.800],
    ["M7", 64.260, 167.400],
    ["M7", 64.260, 189.000],
    ["M7", 64.260, 210.600],
    ["M7", 69.660, 16.200],
    ["M7", 69.660, 37.800],
    ["M7", 69.660, 59.400],
    ["M7", 69.660, 81.000],
    ["M7", 69.660, 102.600],
    ["M7", 69.660, 124.200],
    ["M7", 69.660, 145.800],
    ["M7", 69.660, 167.400],
    ["M7", 69.660, 189.000],
    ["M7", 69.660, 210.600],
    ["M7", 75.060, 16.200],
    ["M7", 75.060, 37.800],
    ["M7", 75.060, 59.400],
    ["M7", 75.060, 81.000],
    ["M7", 75.060, 102.600],
    ["M7", 75.060, 124.200],
    ["M7", 75.060, 145.800],
    ["M7", 75.060, 167.400],
    ["M7", 75.060, 189.000],
    ["M7", 75.060, 210.600],
    ["M7", 80.460, 16.200],
    ["M7", 80.460, 37.800],
    ["M7", 80.460, 59.400],
    ["M7", 80.460, 81.000],
    ["M7", 80.460, 102.600],
    ["M7", 80.460, 124.200],
    ["M7", 80.460, 145.800],
    ["M7", 80.460, 167.400],
    ["M7", 80.460, 189.000],
    ["M7", 80.460, 210.600],
    ["M7", 85.860, 16.200],
    ["M7", 85.860, 37.800],
    ["M7", 85.860, 59.400],
    ["M7", 85.860, 81.000],
    ["M7", 85.860, 102.600],
    ["M7", 85.860, 124.200],
    ["M7", 85.860, 145.800],
    ["M7", 85.860, 167.400],
    ["M7", 85.860, 189.000],
    ["M7", 85.860, 210.600],
    ["M7", 91.260, 16.200],
    ["M7", 91.260, 37.800],
    ["M7", 91.260, 59.400],
    ["M7", 91.260, 81.000],
    ["M7", 91.260, 102.600],
    ["M7", 91.260, 124.200],
    ["M7", 91.260, 145.800],
    ["M7", 91.260, 167.400],
    ["M7", 91.260, 189.000],
    ["M7", 91.260, 210.600],
    ["M7", 96.660, 16.200],
    ["M7", 96.660, 37.800],
    ["M7", 96.660, 59.400],
    ["M7", 96.660, 81.000],
    ["M7", 96.660, 102.600],
    ["M7", 96.660, 124.200],
    ["M7", 96.660, 145.800],
    ["M7", 96.660, 167.400],
    ["M7", 96.660, 189.000],
    ["M7", 96.660, 210.600],
    ["M7", 102.060, 16.200],
    ["M7", 102.060, 37.800],
    ["M7", 102.060, 59.400],
    ["M7", 102.060, 81.000],
    ["M7", 102.060, 102.600],
    ["M7", 102.060, 124.200],
    ["M7", 102.060, 145.800],
    ["M7", 102.060, 167.400],
    ["M7", 102.060, 189.000],
    ["M7", 102.060, 210.600],
    ["M7", 107.460, 16.200],
    ["M7", 107.460, 37.800],
    ["M7", 107.460, 59.400],
    ["M7", 107.460, 81.000],
    ["M7", 107.460, 102.600],
    ["M7", 107.460, 124.200],
    ["M7", 107.460, 145.800],
    ["M7", 107.460, 167.400],
    ["M7", 107.460, 189.000],
    ["M7", 107.460, 210.600],
    ["M7", 112.860, 16.200],
    ["M7", 112.860, 37.800],
    ["M7", 112.860, 59.400],
    ["M7", 112.860, 81.000],
    ["M7", 112.860, 102.600],
    ["M7", 112.860, 124.200],
    ["M7", 112.860, 145.800],
    ["M7", 112.860, 167.400],
    ["M7", 112.860, 189.000],
    ["M7", 112.860, 210.600],
    ["M7", 118.260, 16.200],
    ["M7", 118.260, 37.800],
    ["M7", 118.260, 59.400],
    ["M7", 118.260, 81.000],
    ["M7", 118.260, 102.600],
    ["M7", 118.260, 124.200],
    ["M7", 118.260, 145.800],
    ["M7", 118.260, 167.400],
    ["M7", 118.260, 189.000],
    ["M7", 118.260, 210.600],
    ["M7", 123.660, 16.200],
    ["M7", 123.660, 37.800],
    ["M7", 123.660, 59.400],
    ["M7", 123.660, 81.000],
    ["M7", 123.660, 102.600],
    ["M7", 123.660, 124.200],
    ["M7", 123.660, 145.800],
    ["M7", 123.660, 167.400],
    ["M7", 123.660, 189.000],
    ["M7", 123.660, 210.600],
    ["M7", 129.060, 16.200],
    ["M7", 129.060, 37.800],
    ["M7", 129.060, 59.400],
    ["M7", 129.060, 81.000],
    ["M7", 129.060, 102.600],
    ["M7", 129.060, 124.200],
    ["M7", 129.060, 145.800],
    ["M7", 129.060, 167.400],
    ["M7", 129.060, 189.000],
    ["M7", 129.060, 210.600],
    ["M7", 134.460, 16.200],
    ["M7", 134.460, 37.800],
    ["M7", 134.460, 59.400],
    ["M7", 134.460, 81.000],
    ["M7", 134.460, 102.600],
    ["M7", 134.460, 124.200],
    ["M7", 134.460, 145.800],
    ["M7", 134.460, 167.400],
    ["M7", 134.460, 189.000],
    ["M7", 134.460, 210.600],
    ["M7", 139.860, 16.200],
    ["M7", 139.860, 37.800],
    ["M7", 139.860, 59.400],
    ["M7", 139.860, 81.000],
    ["M7", 139.860, 102.600],
    ["M7", 139.860, 124.200],
    ["M7", 139.860, 145.800],
    ["M7", 139.860, 167.400],
    ["M7", 139.860, 189.000],
    ["M7", 139.860, 210.600],
]
