# Constraints for the block's timing views: the functional mode with ideal
# input drivers (ports.sdc leaves the driving cell out when the variable
# ideal_input_drivers is 1). A view would count the driving cell into every
# arc from an input, and the integrating level counts its own driver again.
source constraints/groundsel_func.sdc
