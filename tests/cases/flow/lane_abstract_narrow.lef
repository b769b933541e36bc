# Written for make lane-abstract-bad: a lane abstract whose M3 obstruction
# is narrower than the placed lane's, which flow/scripts/lane_abstract.tcl
# must refuse (FLW 931).
VERSION 5.8 ;
MACRO sgr_lane
  OBS
    LAYER M1 ;
     RECT  0.757 0 49.763 84.501 ;
    LAYER M3 ;
     RECT  1.000 0 49.000 84.501 ;
  END
END sgr_lane
END LIBRARY
