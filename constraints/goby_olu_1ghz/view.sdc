# CASE ANALYSIS
set_case_analysis 0 [get_ports scan_en]

# CLOCKS AND ENVIRONMENT
# The port drivers stay out, because a driving cell on clk would count into every arc of the model. So do the port
# budgets, which the model replaces with its own arcs.
source constraints/goby_olu_1ghz/clocks.sdc
source constraints/common/environment.sdc
