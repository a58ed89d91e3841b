# the setup arc of east_cmd_ready made 900 ps long, past its budget at the slow corner
/pin("east_cmd_ready")/,/^    }$/{
  /timing_type : setup_rising/,/^      }$/s/-\{0,1\}[0-9][0-9.]*\([,"]\)/900\1/g
}
