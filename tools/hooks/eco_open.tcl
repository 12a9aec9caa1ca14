# sourced by the top's ECO stage before its edits: opens the router's
# incremental session, which follows the cells and nets that change
follow_edits
