# Nets named in routing markers of an earlier closing ECO trial, routed again with the released nets
# Trial E20: inputs of _115960_ beside the released _024257_, and a held wire beside a released clock trunk
_021137_
_020585_
_063284_
