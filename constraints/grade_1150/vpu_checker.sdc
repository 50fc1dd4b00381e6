# 1.15 GHz GRADE
# The base's constraints at a core period of 869 ps, with two shares of the
# period split again from the grade's figures at the top (specification,
# "Speed grade of 1.15 GHz"): the result stream's outputs take 70% outside,
# so that the top keeps room for the east path that the I/O ECO moves, and
# the shadow-record inputs 45%, which covers their latest arrival at the
# checker's pins in the grade's top (41% of the period) with 30 ps to spare.
# The rest is unchanged.
set core_period 869
set result_output_share 0.7
set shadow_input_share 0.45
source [file join [file dirname [info script]] .. vpu_checker.sdc]
