/pin("irq_pose_done")/,/direction/s/direction : output;/direction : input;/
