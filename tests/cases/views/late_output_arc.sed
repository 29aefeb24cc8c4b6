/^    pin("depth_ready") {$/,/^    }$/{
  /sdf_cond/,/^      }$/b
  /cell_rise(/{
    n
    s/\([",]\)\([0-9]\)/\11\2/g
  }
}
