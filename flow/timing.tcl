# constraints of the functional mode and the platform's wire values
set kit ihp
read_sdc constraints/nushagak_sld_func.sdc
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
