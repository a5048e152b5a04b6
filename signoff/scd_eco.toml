# ==============================================================================
# scd_eco.toml    Function sign-off of release 1.1 of scd
# ==============================================================================

include = "signoff/scd.limits.toml"
design  = "eco/design.json"

# The layout sections ([files], [frozen], [power], goals) come with the ECO stage.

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
