s/if (latency > 4)/if (latency > 3)/
