# The scan enable of cluster 0's spare flop leaves the cluster's tie net.
s/^\( *\.SE(\)spare_[a-z0-9]*_0_low)/\1test_mode)/
