/^  PIN irq_pose_done$/,/^  END irq_pose_done$/s/^\( *RECT \).*;$/\1 3185.36 500 3185.5 500.49 ;/
