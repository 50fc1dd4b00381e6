# 1.15 GHz GRADE
# The base's constraints at a core period of 869 ps, the rest unchanged.
set core_period 869
source [file join [file dirname [info script]] .. tranent_vpu.sdc]
