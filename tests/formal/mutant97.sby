[tasks]
control pdr
data induction
cover reach
control_negative pdr negative
data_negative induction negative
cover_negative reach negative

[options]
pdr: mode prove
induction: mode prove
induction: depth 4
reach: mode cover
reach: depth 12
timeout 600

[engines]
pdr: abc pdr
induction: smtbmc yices
reach: smtbmc yices

[script]
induction: read -define DATA
negative: read -define NEGATIVE
read -formal line_detector_miter.v
prep -top line_detector_miter
# Free the bits that a part select reads out of range, so that no proof
# rests on their value
techmap t:$shiftx
opt_clean
setundef -anyseq

[files]
line_detector_miter.v
