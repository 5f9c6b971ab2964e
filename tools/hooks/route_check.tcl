# Router check of laypnr

# Count the rule violations of the filled layout, as sign-off's routing check does
detailed_route -check_only -output_drc $final/drc.rpt
