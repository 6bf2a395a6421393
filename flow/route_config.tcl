source [file join [file dirname [info script]] config.tcl]
source $::env(ROUTE_HOOKS)

# CLOCK TREE AND REPAIR
default DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
default CTS_ROOT_BUFFER BUFx12_ASAP7_75t_L
default CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
default CTS_MAX_SKEW 25                     ;# ps, port registers need 30 of the mean
default CTS_MAX_SLEW 60                     ;# ps at register clock pins
default GROUP_DELAY_BUFFER BUFx12_ASAP7_75t_L
default GROUP_DELAY_BUFFERS 2
default FAB_DELAY_BUFFER BUFx4_ASAP7_75t_L
default FAB_DELAY_BUFFERS_MOST 12
default FAB_DELAY_STEP 25                   ;# ps at SS, about one delay buffer
default MACRO_CLOCK_BUFFER BUFx8_ASAP7_75t_L
default MACRO_FEED_BUFFER BUFx12_ASAP7_75t_L
default MACRO_CLOCK_ADVANCE_FAST 45         ;# ps at FF, the plan asks 35 or more
default PORT_REGISTER_SPREAD 20             ;# ps at SS, from the interface mean
default PORT_REGISTER_DELAY {}              ;# clock, late input and delay buffer
default SETUP_MARGIN 10                     ;# ps, for the routed wires
default HOLD_MARGIN 12                      ;# ps, the block keeps 10 at FF for flat timing at the top
default SCAN_RESTITCH 0                     ;# 1 links the chains by clock leaf after the tree

# ROUTING
default MIN_CLOCK_ROUTING_LAYER M4
default ROUTING_LAYER_ADJUSTMENT 0.25
default DETAILED_ROUTE_SECONDS 3000

# ECO
default ECO_SETUP_MARGIN 20                 ;# ps on extracted wires, after uncertainty
default ECO_HOLD_MARGIN 11                  ;# ps, 10 kept for the top and 1 for the extraction
default ECO_ROUNDS 3
default ECO_HOLD_BUFFER BUFx2_ASAP7_75t_L
default ECO_HOLD_BUFFER_SETUP 50            ;# ps of setup that a hold buffer may take

# FINISH
default FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
