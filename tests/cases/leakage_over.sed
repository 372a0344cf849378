# Final report with the standard-cell leakage 6 uW over the ECO's limit
s/^\(Leakage at SS, 100 C: standard cells \)[0-9.]* mW/\10.661 mW/
