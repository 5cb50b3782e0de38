# Expect: cti ss input setup FAIL
# Expect: cti ff input setup FAIL
# View: dba_engine_*.lib
# Sets the setup time of cti_valid's rising data to 400 ps in each timing model
/^    pin("cti_valid") {$/,/^    }$/{
  /timing_type : setup_rising;/,/}/s/values("[^"]*")/values("400.0")/
}
