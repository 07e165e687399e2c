source $::env(PAE_ROOT)/constraints/func.sdc
