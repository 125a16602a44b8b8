# release 3.0, the 1.5625 GHz speed grade: the func mode's constraints with the functional period at 640 ps, which
# also sets the crossing bound
set functional_period 640
source [file join [file dirname [info script]] nts_func.sdc]
