# ============================================================================
# groute.tcl           Global route trial and bank pin access
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(DWP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The clock is still ideal, so its nets are routed as signals here.
global_route -congestion_report_file $::env(REPORTS_DIR)/5_0_groute_trial_congestion.rpt \
  -allow_congestion -verbose
orfs_write_db $::env(RESULTS_DIR)/5_0_groute_trial.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Bank pin access
# ----------------------------------------------------------------------------
# The banks' M4 pins sit on their edge under the macro's M4 obstruction.
# The router's own pin access analysis must find an access point on every
# bank signal pin. It stops at the first instance
# without one, so the pins it names are the first of their bank.
utl::teeStringBegin
set failed [catch {pin_access} message]
set access_log [utl::teeStringEnd]
if {$failed} {
  set blocked [regexp -all -inline {No access point for \S+} $access_log]
  utl::error FLW 980 "Bank pin access failed: [llength $blocked] pins named, $message"
}

set checked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      incr checked
    }
  }
}
puts "Bank pin access: every one of $checked connected bank pins has an access point."
