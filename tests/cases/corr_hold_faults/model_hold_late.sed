# deliberate test bug: the model reads CORR_HOLD two samples late, so check_model.py must fail
s/^LO_SAMPLE = 35$/LO_SAMPLE = 37/
