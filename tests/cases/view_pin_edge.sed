# Expect: lef pins FAIL
# View: dba_engine.lef
# Moves cti_valid from the east edge to the north edge of the abstract, on the same layer
/^  PIN cti_valid$/,/^  END cti_valid$/s/RECT .*/RECT  200.016 92.148 200.04 92.34 ;/
