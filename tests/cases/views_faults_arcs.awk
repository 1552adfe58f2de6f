# Every timing group is dropped with all that it holds.
/^ *timing\(\) \{$/ { depth = 1; next }
depth { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); next }
{ print }
