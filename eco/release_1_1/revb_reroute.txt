# Held nets that revision B's error-return wires came too close to in an earlier trial, routed again
# with them, one name a line
