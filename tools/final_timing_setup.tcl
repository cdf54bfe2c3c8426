# laypnr settings for the final timing

# Time each input of a gate on its own, as sign-off's timer does. Taken as
# switching together, AO and OA gates read up to 37 ps less hold slack on the
# slice (layout S4).
set_joint_inputs 0
