# Top constraints for timing views

# Leave out the input drivers, because the view would count them into every arc.
set ::sdc_view 1
source flow/sdc/l2re_top.sdc
