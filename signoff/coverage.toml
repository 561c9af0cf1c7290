# PCC coverage exclusions

[[coverage.exclude]]
module = "pcc_seq"
text = ["default: begin"]
reason = "The reset and every arm of the sequencer load one of the eleven enumerated states, so the recovery arm for the five spare codes is never reached."
