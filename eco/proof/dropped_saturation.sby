# Dropped-sample count of the patched cwd_output, proved by k-induction.
# make eco-proof runs the prove task and make eco-proof-bad the wrap task,
# which must fail on the saturation assertion.

[tasks]
prove
wrap

[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_slang --top dropped_props cwd_output.sv dropped_props.sv
prep -top dropped_props

[files]
eco/proof/dropped_props.sv
prove: build/eco/proof/src/good/rtl/cwd_output.sv
wrap: build/eco/proof/src/wrap/rtl/cwd_output.sv
