# the rising setup arc of adapt, moved to -1 ns
/^    pin("adapt") {/,/^    }/{
  /timing_type : setup_rising;/,/values(/s/values("[^"]*")/values("-1.00000")/
}
